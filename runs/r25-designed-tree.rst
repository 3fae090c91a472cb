==========================================
Run 25: a designed clock tree (trial)
==========================================

Run 25 replaces the tree builder's whole tree with one whose upper levels are built by script
(``flow/clock_tree.tcl``). The tree builder now makes only the local trees under the taps and
clock gates. The tree stage and global route ran on run 23's placement (8 threads) and were judged
there. Detailed routing, extraction and sign-off were not run, so every clock figure below rests on
estimated or global-route parasitics. The specification's Clock tree section describes the tree.

Four versions ran. Each was judged at the tree stage. Global route was started for versions a to
d, and only version d's ended:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Version
     - Change and reason
   * - a
     - Trunk of four levels to taps of at most 32 loads within 40 um, engine gates at the tap level,
       branches of ``BUFx6f`` for the ingress gate and the ungated registers set by measured
       arrival, the block clock's registers behind a chain of seven ``BUFx6f`` at each tap, clock
       nets on M6 and M7 (commit 68e9cbd).
   * - b
     - Version a left ``u_coalesce.u_tail3``'s clock pin unconnected. Its SRAM feed hung on a chain
       net that a later round of the chain setting removed, so the branches and chains are now set
       ahead of the SRAM feeds. The tree builder's 1,044 dummy loads were dropped (commit e30a393).
   * - c
     - The 405 registers on the block clock and beside the engines' register-group gates took 390
       chain buffers in version b, about ten to a group. They now reach their groups through a
       trunk of their own, four levels deeper than the gates' trunk, so that the delay sits in the
       few buffers near the root that every group shares. Trunk of ``BUFx12``, branches and chains
       of ``BUFx2`` (commit 04065d9).
   * - d
     - Global route of versions b and c did not end: the 520 clock nets that the tree builder gives
       a non-default rule (double spacing) were confined to M6 and M7, and the router disabled the
       rule on one net after each 30 extra iterations. The rule is no longer applied and the clock
       range is M5 to M7. The ``BUFx2`` stages of version c shrank less from SS to FF than the rest
       of the tree and left the ingress registers 34 ps early at FF, so branches and chains are
       ``BUFx4`` (commit 82b6c00).

Cause and design
================

In run 23 the placed database had the clock mux beside the ``clk`` pin, but after the tree stage it
stood at (127.4, 144.5) um, and the port net took 92 ps at SS before the mux, through two
repeaters that repair had added. The tree builder balanced every route to the engines' route with
185 delay buffers (140 ps of the mean), so the mean at SS was 706 ps at the tree stage. Version d
puts the mux, a core buffer and the block gate on the rows beside the pin (68 ps from the pin to
the block gate), and reaches the farthest tap, about 270 um away, through a root buffer and four
trunk levels. Every route to a register has 13 or 14 stages, and the mean at SS is 481 ps.

Tree stage
==========

Version d:

.. code-block:: text

   [INFO FLW-0771] Clock trunk: 196 buffers, 61 taps, 6 engine gates at the tap level, 263 nets for the tree builder.
   [INFO FLW-0774] Clock branch to the ingress registers: 6 stages of 39.8 ps, registers at 485.1 ps against 480.0 ps.
   [INFO FLW-0774] Clock branch to the ungated registers: 13 stages of 32.2 ps, registers at 479.9 ps against 480.0 ps.
   [INFO FLW-0779] Registers on the block clock, round 0: 32 chains, 22 buffers added, 0 removed.
   [INFO FLW-0750] Clock balance pass 1, fast corner: port registers up to -19.7 ps from the mean (u_ingress.mid_fragment_q$_SDFFE_PP0P_), 0 over 50 ps.
   [INFO RSZ-0046] Found 1695 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4044 hold buffers.
   [INFO FLW-0772] cts hold buffers 4044: scan 313, functional 3731.
   [INFO FLW-0720] cts slow setup worst slack      9.6 ps  tns        0.0 ps
   [INFO FLW-0720] cts fast hold  worst slack      7.0 ps  tns        0.0 ps
   [INFO FLW-0721] cts standard cells 97348, area 14197.6 um2
   [INFO FLW-0773] cts slow hold slack: scan 22.9 ps (u_ingress.skid_last_q$_DFFE_PP_/SI), input 10.2 ps (u_ingress.skid_data_q[13]$_DFFE_PP_/D), functional 32.7 ps (u_context.data_3_q[29]$_DFFE_PP_/D)
   [INFO FLW-0773] cts fast hold slack: scan 9.4 ps (u_dispatch.slot_key_q[1][92]$_DFFE_PP_/SI), input 10.5 ps (u_ingress.skid_lf_q$_DFFE_PP_/D), functional 7.0 ps (u_coalesce.u_tail1.u_macro/wd_in[106])

The stage took 15 min 3 s, against 27 min 58 s in run 23, because one hold call at 10 ps has far
less to do than the two calls at 10 and 20 ps.

Global route
============

Version d, on the tree stage's database of the same version (10 min 50 s, no overflow). The lines
before the bounded repair (``grt_unrepaired``) come from the rerun of commit 358eed5 described
below:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M5             1008779         86771            8.60%             0 /  0 /  0
   M6              800243        119890           14.98%             0 /  0 /  0
   M7              810393          3683            0.45%             0 /  0 /  0
   Total          5810051       1211273           20.85%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 874952 um
   [INFO FLW-0773] grt_unrepaired slow hold slack: scan 26.7 ps (u_ingress.skid_last_q$_DFFE_PP_/SI), input 5.8 ps (u_ingress.skid_data_q[9]$_DFFE_PP_/D), functional 25.1 ps (u_context.data_3_q[31]$_DFFE_PP_/D)
   [INFO FLW-0773] grt_unrepaired fast hold slack: scan 3.4 ps (u_payload_queue.beat_data_q[11][41]$_DFFE_PP_/SI), input 7.0 ps (g_engine[5].u_engine.input_state_q[91]$_DFFE_PP_/SI), functional -9.2 ps (u_context.port_id_2_q[0]$_DFFE_PP_/D)
   [INFO FLW-0732] Global route: 68 endpoints within 5.0 ps of a hold miss, repairing hold.
   [INFO RSZ-0032] Inserted 34 hold buffers.
   [INFO FLW-0772] grt hold buffers 34: scan 1, functional 33.
   [INFO FLW-0773] grt slow hold slack: scan 26.7 ps (u_ingress.skid_last_q$_DFFE_PP_/SI), input 5.8 ps (u_ingress.skid_data_q[9]$_DFFE_PP_/D), functional 34.0 ps (u_context.job_port_id[11]$_DFFE_PP_/D)
   [INFO FLW-0773] grt fast hold slack: scan 6.0 ps (u_dispatch.slot_key_q[1][92]$_DFFE_PP_/SI), input 7.0 ps (g_engine[5].u_engine.input_state_q[91]$_DFFE_PP_/SI), functional 5.0 ps (u_coalesce.u_tail2.u_macro/wd_in[82])
   [INFO FLW-0720] grt slow setup worst slack     10.4 ps  tns        0.0 ps
   [INFO FLW-0720] grt fast hold  worst slack      5.0 ps  tns        0.0 ps

Before the bounded repair, the worst hold slack at FF had moved from the tree stage by -6.0 ps into
scan inputs, -3.5 ps from input ports and -16.2 ps on functional paths (``u_context.port_id_2_q[0]``
at -9.2 ps). The specification (Timing, Hold margin) uses these drifts.

The nets between clock cells landed where they were estimated. Summed over the router's guides,
they run 13.5 mm on M5, 12.6 mm on M6 and 2.9 mm on M4, the last at the pins of the SRAMs and the
clock port, where run 23's ran 13.9 mm on M4, 11.0 mm on M5 and 0.9 mm on M6. M7 is hardly used
(12 um), so the estimate's vertical resistance, the mean of M5 and M7, is about 18% low. The nets
into the sinks run on M2 and M3 as before. The mux stands 1.9 um from the pin, and the ``clk`` and
``core_clk`` nets hold only the mux and the core buffer.

Figures
=======

Clock figures come from ``scripts/clock_tree.tcl`` run one corner at a time on each database, in
scratch copies that estimate the clock nets on the tree's own layers or read global route's
parasitics in place of a SPEF. Run 23's tree stage is estimated as that stage built it, with every
clock net at M5. Slack, cells and overflow are the stages' own figures.

.. list-table::
   :header-rows: 1
   :widths: 34 17 17 16 16

   * - Figure
     - Run 23, tree stage
     - Version d, tree stage
     - Run 23, global route
     - Version d, global route
   * - Mean insertion delay, SS / TT / FF (ps)
     - 706.1 / 519.0 / 413.7
     - 481.4 / 353.2 / 280.5
     - 730.2 / 537.5 / 429.6
     - 499.9 / 368.5 / 294.3
   * - Skew, SS / TT / FF (ps)
     - 129.4 / 97.0 / 78.8
     - 174.1 / 133.7 / 110.9
     - 133.0 / 99.8 / 87.3
     - 186.2 / 144.4 / 121.5
   * - Worst clock-pin slew, SS / TT / FF (ps)
     - 66.2 / 58.5 / 55.6
     - 40.3 / 33.7 / 30.9
     - 73.3 / 65.7 / 63.1
     - 52.5 / 47.5 / 46.0
   * - Worst port register from the mean, SS / TT / FF (ps)
     - 28.4 / 20.7 / 20.6
     - 16.7 / 15.9 / 19.0
     - 33.9 / 24.3 / 19.6
     - 17.7 / 21.5 / 24.8
   * - Hold buffers (scan, functional)
     - 13,317 by instance name
     - 4,044 (313, 3,731)
     - 7
     - 34 (1, 33)
   * - Clock buffers (and dummy loads)
     - 2,375 (1,063)
     - 2,411 (0)
     -
     -
   * - Setup WNS at SS (ps)
     - +2.0
     - +9.6
     - +10.3
     - +10.4
   * - Hold WNS at SS / FF (ps)
     - +30.5 / +5.3
     - +10.2 / +7.0
     - +29.5 / +5.4
     - +5.8 / +5.0
   * - Global route overflow
     -
     -
     - 0
     - 0
   * - Standard cells, area
     - 107,730, 14,975 um2
     - 97,348, 14,198 um2
     - 107,793, 14,982 um2
     - 97,419, 14,205 um2
   * - Stage wall time
     - 27 min 58 s
     - 15 min 3 s
     - 12 min 16 s
     - 10 min 50 s

The other versions at the tree stage (their global routes were stopped):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Version a
     - Version b
     - Version c
   * - Mean insertion delay, SS / TT / FF (ps)
     - not measured (FLW-0945)
     - 462.4 / 341.5 / 273.9
     - 479.2 / 351.3 / 279.0
   * - Skew, SS (ps)
     -
     - 177.3
     - 165.8
   * - Worst clock-pin slew, SS / TT (ps)
     -
     - 40.3 / 33.7
     - 49.1 / 33.9
   * - Worst port register, SS / TT / FF (ps)
     -
     - 24.7 / 21.3 / 23.8
     - 18.5 / 29.1 / 34.4
   * - Hold buffers (scan, functional)
     - 5,138 (340, 4,798)
     - 4,510 (361, 4,149)
     - 4,126 (311, 3,815)
   * - Trunk, branch and chain buffers
     - 390
     - 390
     - 196
   * - Setup WNS at SS, hold WNS at FF (ps)
     - +8.2, +6.6
     - +2.2, +9.2
     - +11.6, +7.4
   * - Standard cells
     - 99,822
     - 98,064
     - 97,439

The mean moved by 18.5 ps at SS from the tree stage to global route in version d, against 24.1 ps
in run 23, and the worst port register by 1.0 ps at SS and 5.8 ps at FF. In run 23 sign-off's
extracted mean (675.8 ps at SS) lay 54 ps below global route's.

Clock power
===========

The power of the clock cells (buffers, gates and mux, with the switching power of the nets they
drive) was estimated at TT on each tree stage database with placement parasitics and the default
activity, in the same way for both. These are not sign-off figures, which use the workloads'
activity. The parts are told apart by structure: gates and the mux; chains (runs of buffers that
each drive one buffer); buffers that have a clock gate below them (the upper levels); the rest
(the local trees); and the tree builder's dummy loads.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part (cells)
     - Run 23 (mW)
     - Version b (mW)
     - Version d (mW)
   * - Upper levels and trunk
     - 0.561 (120)
     - 0.763 (154)
     - 0.588 (125)
   * - Local trees
     - 4.161 (2,069)
     - 3.966 (2,093)
     - 4.025 (2,107)
   * - Chains (delay chains, branches, register chains)
     - 0.655 (186)
     - 0.799 (418)
     - 0.412 (179)
   * - Gates and mux
     - 0.116 (204)
     - 0.117 (204)
     - 0.116 (204)
   * - Dummy loads
     - 0.125 (1,063)
     - 0
     - 0
   * - In all
     - 5.618
     - 5.645
     - 5.141

The local trees take four fifths of the clock power in every version. They drive every register's
clock pin, and no change to the trunk reaches them. Version d saves 0.48 mW (8.5%) against run 23,
in the delay chains and the dummy loads.

Versions a and b ran in the worktree's build folder, c and d in copies of run 23's build folder.
Commit 358eed5, which is version d with the hold report before global route's repair and some
comments, was then run again in the worktree's build folder with ``make cts THREADS=8`` and
``make grt THREADS=8``, and gave the same lines and figures as version d. That build folder now
holds run 25's tree stage and global route.

.. image:: r25-tree.png

The picture (``scripts/tree_picture.py`` on the global route database, 0.5 um a pixel) shows the
trunk in blue, the branches of the ingress gate and the ungated registers in green, the taps and
register groups in orange and the clock gates in red, over the registers (light grey), the macros
and the notch. The block gate is the red square on the left edge.

What failed and what was not checked
====================================

* Version a's SRAM feed lost its net (see above), and ``scripts/clock_tree.tcl`` refused the
  database with FLW-0945. Its global route was stopped.
* Global route of versions b and c did not end (see above). They were stopped after 15 and 29
  minutes of the stage, with the rule disabled on one and on three nets.
* The first start of version b was stopped three seconds in, but its openroad process went on
  for four minutes beside the second start and wrote into the same log. Its lines in version b's
  tree stage log are duplicates and were left out of the figures. The second start was finished
  by hand (the copy to ``4_cts.odb`` and the key), since the stopped process had moved the log.
* The skew at SS is 174 ps in version d, against 129 ps in run 23. The tree builder's local trees
  under the register-group gates take 73 to 178 ps, from no buffer under a gate of a few registers
  to three levels under 280, and the tree builder does not balance gated branches against each
  other. Most of the 3,731 functional hold buffers are likely to come from it. Balancing the small
  gates' trees is the next step.
* In the tree builder's local tree under the gate of net ``_088292_`` a ``BUFx24`` drives loads that
  see 57.3 ps at SS with the estimate, the largest cell of the upsizing ladder. The registers see
  at most 40.3 ps.
* ``scripts/clock_tree.tcl`` still estimates every clock net on M5 and counts delay buffers by the
  tree builder's names. It was not changed; the figures above come from scratch copies.
* Not run: detailed routing, extraction, sign-off, power with the workloads' activity, the ECO on
  this tree and its port-register trigger, and the slew at TT after routing.
