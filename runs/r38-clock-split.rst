==================================================================
Run 38: clock nets split by the ECO, and the reset mend signed off
==================================================================

Run 37 laid out the reset mend and missed one sign-off item: clock-pin slew at TT, 67.3 ps against
60 ps at two pins. Run 38 adds one step to the ECO on the routed database (``flow/eco.tcl``, commit
b3031d3) and runs the flow again from the routed database of run 37, then signs the result off.

The miss
========

The measurement below reads run 37's final database with sign-off's TT parasitics and TT
libraries, one session a corner (a scratch script, not in the tree). The three clock nets whose
loads saw the most slew were::

   TT     net                          driver   loads
   74.4   clknet_1_0__leaf__087173_    BUFx24   17 leaf buffers           (x 2 to 28, y 66 to 129 um)
   67.3   clknet_1_0__leaf__087061_    BUFx12   11 leaf buffers, 1 flop   (x 66 to 95, y 82 to 139 um)
   60.8   clknet_1_0__leaf__087159_    BUFx12   11 leaf buffers, 1 flop   (x 73 to 93, y 38 to 70 um)
   47.7   next net

The flop on ``clknet_1_0__leaf__087061_`` (``g_engine[2].u_engine.mid_inverse_q[3][7]``, 52 um from
its driver) is the pin that sign-off named, and the flop on ``clknet_1_0__leaf__087159_`` is the
second pin over the limit. Sign-off judges only the sinks' clock pins, so the 74.4 ps at the leaf
buffers' inputs on the first net was not a miss. The same nets gave 76.1, 74.3 and 65.1 ps at SS.

Each net is a level of a register-group tree that drives leaf buffers and, beside them, one flop.
The global router routes a clock net that reaches a sink on the signal layers, M2 to M7, as the
specification's Clock wires section says, while the tree stage estimated the net as one between
clock cells, on M5 to M7. Its upsizing pass (50 ps at SS) therefore left the drivers as they were.

The fix
=======

The ECO's analysis now splits every clock net driven by a buffer where a load sees more than 60
ps at SS with the extracted parasitics, 54 to 59 ps at TT by the ratios of the three nets above.
The loads are divided into two groups by location, two means seeded with the two loads farthest
apart. The buffer keeps the group nearer to it, a copy of the buffer, fed from the same net, drives
the other, and both buffers move to the centroids of their groups and are legalized with the
ECO's other new cells. The new nets have no extracted parasitics in that round, so the next round,
on the routed result, judges them. Since a split can take one routed round of its own, the flow now
allows four routed rounds.

The flow
========

A clean clone of b3031d3 with a copy of run 37's build folder and 8 threads (``make final
THREADS=8``). The stage keys of synthesis to detailed route matched, since only ``flow/eco.tcl``
changed among the stages' inputs, so the ECO ran from run 37's routed database. It started at
22:22:05.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Wall time
   * - ECO, three analyses and two routed rounds (the second route stopped once on DRT-1231 at an
       untouched pin, ``u_align.a_data[97]``, and routed on the second try)
     - 23:25:32
     - 63 min 27 s
   * - Threshold swaps (70 swaps)
     - 23:29:33
     - 4 min 1 s
   * - Final stage and GDS
     - 23:37:32
     - 7 min 59 s

Rounds of the ECO::

   round 1  3 clock nets split (087159: 3 loads kept, 9 moved; 087173: 8 and 9; 087061: 7 and 5),
            47 slew or capacitance misses at SS repaired; 53 new, resized or moved cells,
            500 changes, 95 nets routed again
   round 2  no split; setup -18.4 ps at SS repaired; 84 new or resized cells, 260 changes,
            170 nets routed again
   round 3  no split, no change (setup +1.7 ps at SS, hold +4.0 ps at FF)
   swaps    70 swaps, then setup +7.6 ps at SS, hold +8.1 ps at FF
   final    SS +7.6 / +17.5, TT +147.3 / +18.3, FF +213.8 / +8.1 ps (setup / hold)

The three split nets after routing, read with the flow's TT parasitics (which equal sign-off's,
see the flow-timing check below)::

   before   after (kept / copy)
   67.3     28.3 / 14.7   clknet_1_0__leaf__087061_, eco_clksplit_net_3
   60.8     10.9 / 20.9   clknet_1_0__leaf__087159_, eco_clksplit_net_1
   74.4     16.1 / 20.1   clknet_1_0__leaf__087173_, eco_clksplit_net_2

The layout picture ``runs/r38-final.png`` (``scripts/layout_picture.py``) and the spare picture
``runs/r38-spares.png`` (``scripts/spare_picture.py``, as ``make spare-picture`` runs it) are drawn
from run 38's final database. At their scale they are byte for byte run 37's: the split's six
buffers are not visible at 0.5 um a pixel.

Sign-off
========

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran first from b3031d3 at 23:38, with
``signoff run signoff/xdc.toml -j 6 --release`` beside it. It took 39 min 54 s and gave **SIGNOFF
FAIL**, 27 passed, failed ``clocks`` on one item only::

   FAIL  clocks       10 of 11 items passed, 893 s
         fail pending/slew/*: nothing fails under the pending row xdc:clocks:slew/*: remove the row

The clock-pin slew item itself passed. Every own check passed. The pending row was removed
(8e6f49c), the first release run was stopped, and both were run again from 8e6f49c.

``make signoff SIGNOFF_ARGS=--record THREADS=8`` at 8e6f49c ran from 00:21:27 to 01:01:41 (40 min
14 s), and its stage keys found every stage built. It gave **SIGNOFF PASS**, 28 passed (lock,
frozen, antenna, rebuilt, levels and record not applicable), and every own check passed. The
release run, ``signoff run signoff/xdc.toml -j 6 --release --out build/signoff-release``, ran
beside it from 00:21:28 to 01:03:13 and gave **SIGNOFF PASS**, 29 passed, ``record`` 23 of 23
against the figures that the record run had just written. ``make handoff`` then passed in 6 min
50 s. Its checksums of this base::

   52fd5537cce3f0c65424de946d1b53840abf73ceb4871a45c50687558edb7ad3  6_final.v
   2ffd4e78c7b5d2327354b73ccfe2e80b8c8c735ab83d4ad3d064c7018f279d63  final.def

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - SS
     - TT
     - FF
   * - Setup, func
     - +7.6
     - +147.3
     - +213.8
   * - Setup, shift
     - +4,456.1
     - +4,607.4
     - +4,692.5
   * - Hold, func
     - +17.9
     - +18.4
     - +8.1
   * - Hold, shift
     - +17.5
     - +18.3
     - +8.1

Sign-off's clock figures: clock-pin slew 46.8 ps at TT (limit 60 ps), mean insertion 471.8 ps and
skew 198.8 ps at SS, port registers within 25.5 ps of the mean. Sign-off's ir check read 1.74% (12.2
mV) at 102.05 mW, an estimate with the SRAMs at the specification's power.

The own checks, from the same run: layout-final, reset-four-state (``in_ready`` 259 cycles after
the release), scan-shift (8 chains, 0 wrong bits), cell-shares (SLVT 0.44%, gated 99.97%),
power-ratios (idle 0.5%, quarter 28.2%; 0.20, 10.08 and 35.72 mW), idle-sram-enable (none), ir-map
(1.12% VDD, 1.22% VSS), hold-buffers (3,743: 1,614 scan, 2,129 functional), spare-cells (1.70%,
245.4 um2 of spares beside 14,181.3 um2 of functional cells, reach 20.17 um), spare-access (8,030
of 8,030 pins), clock-targets (mean insertion 471.8 / 348.2 / 278.4 ps and skew 198.8 / 155.0 /
130.1 ps at SS / TT / FF, clock-pin slew 56.4 / 46.8 / 43.5 ps, port registers within 25.3 ps),
clock-power (7.567 mW), cell-power (35.72 mW) and flow-timing (0.0 ps apart at every corner). The
power, IR and slack figures rest on the SRAMs' typical-only views and are estimates where those
enter.

The split added three buffers (two ``BUFx12``, one ``BUFx24``) and moved three, and left every
other figure within 1 ps or 0.1% of run 37's. ``runs/signoff.csv`` holds this run's record figures.

Not run
=======

No repeat of the flow from the landed commit with an empty build folder has been run: run 38's
stages up to detailed route are run 37's, which came from inputs equal to efa24a9's, and their
keys are unchanged at the landed commit.
