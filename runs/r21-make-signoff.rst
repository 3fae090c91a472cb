=================================================
Run 21: ``make signoff`` from a clean checkout
=================================================

Run 21 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads, from a clean clone of the repository
with an empty build folder. It started at commit ea3c1d9 at 03:50. After placement had started, the
clone was moved to commit cd97da1, which changed only ``flow/cts.tcl`` (the two hold repair calls)
and the run records. Synthesis, floorplan and placement do not read ``flow/cts.tcl``, so their
stage keys are the same under both commits, and every later stage ran on cd97da1. No stage was
taken from an earlier build.

Tree stage and global route
===========================

The tree is the same as in run 19: the builder left 11 port registers over 50 ps at SS, and the
stage moved four subtrees and delayed four engine registers, which left every port register within
29.8 ps of the mean at SS. Setup was then repaired with 10 ps to spare, and hold in two calls:

.. code-block:: text

   [INFO RSZ-0046] Found 1717 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1335 hold buffers.
   [INFO RSZ-0046] Found 10352 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 9845 hold buffers.
   [INFO FLW-0720] cts slow setup worst slack      4.3 ps  tns        0.0 ps
   [INFO FLW-0720] cts slow hold  worst slack     22.5 ps  tns        0.0 ps
   [INFO FLW-0720] cts fast hold  worst slack     13.3 ps  tns        0.0 ps
   [INFO FLW-0721] cts standard cells 107884, area 14986.2 um2

The second call is what the 20 ps margin costs: 9,845 buffers, against the aim of well under
5,000 hold buffers in all. Global route repaired setup only (41 buffers, 188 resized cells) in
16 min 20 s, with no overflow (M2 37.1%, M3 36.7%, M4 23.0%):

.. code-block:: text

   [INFO FLW-0720] grt slow setup worst slack     10.1 ps  tns        0.0 ps
   [INFO FLW-0720] grt slow hold  worst slack     14.0 ps  tns        0.0 ps
   [INFO FLW-0720] grt fast hold  worst slack      5.1 ps  tns        0.0 ps

Detailed route and the ECO's trigger
====================================

Detailed routing took 2 h 56 min at 40.3 GB, against 2 h 42 min for run 19's trial, with 9,845
more cells. It ended with no violation. With extracted parasitics the routed database was close
to closure, and every port register lay within 50 ps:

.. code-block:: text

   [INFO FLW-0720] eco_start slow setup worst slack     -4.1 ps  tns       -4.2 ps
   [INFO FLW-0720] eco_start slow hold  worst slack     26.4 ps  tns        0.0 ps
   [INFO FLW-0720] eco_start fast hold  worst slack      1.8 ps  tns        0.0 ps
   [INFO FLW-0750] Before the ECO, slow corner: port registers up to -45.4 ps from the mean (g_engine\[1\].u_engine.mid_high_q\[4\]\[11\]$_DFFE_PP_), 0 over 50 ps.
   [INFO FLW-0750] Before the ECO, fast corner: port registers up to -26.8 ps from the mean (g_engine\[1\].u_engine.mid_high_q\[4\]\[11\]$_DFFE_PP_), 0 over 50 ps.

The repair margins did what they were meant to do: setup lost 14.2 ps and hold at FF 3.3 ps from
global route to extraction, and both are within the threshold swaps' reach. But one register lay
0.4 ps beyond the ECO's trigger of 45 ps, so the ECO moved the tree. It moved three subtrees
earlier, among them a leaf of the block clock with 281 port registers (37.5 ps at SS), and delayed
two engine registers. That left the port registers within 32.1 ps, but it took setup to -38.6 ps
and hold to -7.6 ps, which called for repair (13 buffers for slew, 56 cells to a faster threshold,
181 hold buffers), a change list of 1,771 lines for 561 nets, and a second detailed route. The
flow started it at 08:01, and at about three hours it could not end within the session.

The second route was stopped, and the trigger raised to 48 ps (commit 1d2f539), since sign-off
judges the 50 ps limit itself and a move costs three hours of routing. The clone was moved to
that commit, which changed only ``flow/eco.tcl``, and ``make signoff`` ran again in the same build
folder. Every stage up to the first detailed route kept its key, and only the ECO and the stages
after it ran.

Swaps, finishing and sign-off
=============================

With the trigger at 48 ps the ECO's change list was empty, so the routed database went on
unchanged. The threshold swaps changed 135 cells (13 drivers to SLVT for slew, 93 cells to a
faster threshold and 29 to a slower one), and the final report read setup +8.4 ps at SS and hold
+1.3 ps at FF with the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Started
     - Wall time
   * - Synthesis
     - 03:50:33
     - 5 min 13 s
   * - Floorplan
     - 03:55:46
     - 2 min 26 s
   * - Placement
     - 03:58:12
     - 13 min 24 s
   * - Clock tree and its repair
     - 04:11:36
     - 24 min 22 s
   * - Global route
     - 04:35:58
     - 16 min 23 s
   * - Detailed route
     - 04:52:21
     - 2 h 57 min 7 s
   * - ECO analysis and the stopped second route (discarded)
     - 07:49:28
     - 13 min 14 s
   * - ECO analysis (empty change list)
     - 08:02:42
     - 5 min 5 s
   * - Threshold swaps
     - 08:07:47
     - 4 min 31 s
   * - Fill, final report and GDS
     - 08:12:18
     - 9 min 54 s
   * - Sign-off and the project's own checks
     - 08:22:12
     - 48 min 48 s

The stages took 5 h 7 min in all, and 5 h 20 min passed from the start to the end with the
discarded route. Sign-off gave **SIGNOFF FAIL** on one check:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 1098 s
           fail slew/func/TT: 62.514 ps (at most 60), u_context.start_3_q[49]$_DFFE_PP_/CLK; 12 of 14418 pins over
           fail slew/shift/TT: 62.514 ps (at most 60), u_context.start_3_q[49]$_DFFE_PP_/CLK; 12 of 14418 pins over
   SIGNOFF FAIL xdc (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock is not applicable in a clone outside the project's folder, and ``signoff run --only lock``
passed on the same commit in the project's folder. Every project check passed beside sign-off
(scan shift, four-state reset, cell shares, final layout, workload power, idle SRAM enables, IR
map). The 12 pins over the limit are all the loads of ``clknet_4_7__leaf__088301_``. Its
``BUFx12_ASAP7_75t_L`` stands at (72.3, 177.9) um, and its loads lie between x 95.4 and 102.9 um
and y 187.4 and 195.8 um, so the leaf runs about 25 um before its first load. The tree stage
estimated the worst clock pin at 58.5 ps at TT, and the threshold swaps mend slew on data nets only.
Its SLVT twin, which keeps the footprint and the wires, was tried on a copy of the final database
with sign-off's parasitics (run 21b, ``scripts/clock_tree.sh``): the worst pin fell only from 62.5
to 61.1 ps at TT, since the wire sets the slew. The leaf buffer must therefore move to its loads,
or a buffer be added near them, which needs a routed ECO or a new layout.

Run 15 against run 21
=====================

Run 15 is the hand-assembled layout of the earlier flow, signed off. Clock figures are from
``scripts/clock_tree.sh`` with sign-off's parasitics, slack from sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 21
   * - Mean insertion delay, SS / TT / FF (ps)
     - 682.5 / 505.1 / 405.2
     - 674.0 / 498.1 / 399.1
   * - Skew, SS / TT / FF (ps)
     - 159.3 / 119.7 / 96.8
     - 144.6 / 107.5 / 87.6
   * - Worst clock-pin slew, SS / TT / FF (ps)
     - 45.9 / 40.0 / 37.4
     - 66.4 / 62.5 / 62.1
   * - Worst port register from the mean, SS / TT / FF (ps)
     - 30.7 / 24.9 / 22.4
     - 45.4 / 33.4 / 26.8
   * - Hold buffers (by instance name)
     - 16,515
     - 13,473
   * - Standard cells, area
     - 110,983, 15,216 um2
     - 107,936, 14,993 um2
   * - Clock tree power at full load (sign-off)
     - 7.91 mW (own power report)
     - 7.88 mW
   * - Setup WNS func, SS / TT / FF (ps)
     - +9.6 / +149.5 / +216.4
     - +8.4 / +157.3 / +224.6
   * - Setup WNS shift, SS / TT / FF (ps)
     - +4,460 / +4,626 / +4,710
     - +4,476 / +4,629 / +4,714
   * - Hold WNS, func and shift, SS / TT / FF (ps)
     - +9.6 / +10.5 / +4.9
     - +28.2 / +19.4 / +8.8
   * - ECO
     - tree moves and repair, every signal wire rerouted (2 h 40 min)
     - empty change list; 135 threshold swaps (4 min 31 s)
   * - Wall time of ``make signoff``
     - none (assembled by hand)
     - 5 h 7 min of stages

The power figures of the project's check are 0.43, 10.36 and 37.21 mW at idle, quarter and full
load (1.2% and 27.8%), and the IR map reads 1.16% on VDD and 1.17% on VSS. Sign-off reads 1.81% and
1.71%. These rest on the SRAM estimates.

.. image:: r21-final.png

.. image:: r21-ir-map.png

What is open
============

- The clock-pin slew item (``signoff/pending``).
- The hold buffers, 13,473, against the aim of well under 5,000. The second hold call adds 9,845.
- The mean insertion delay, 674.0 ps at SS against the aim of about 450 ps.
- A ``make signoff`` from one commit, without moving the clone, and the release run.
- The worst port register lies 45.4 ps from the mean, and the ECO's trigger of 48 ps leaves only
  2 ps to the limit.
