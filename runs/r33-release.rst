==============================================================
Run 33: ``make signoff`` and the release run of release 1.1
==============================================================

Run 33 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a clean clone with an empty build
folder, followed on the same build by ``signoff run signoff/xdc.toml -j 8 --release`` and ``make
handoff``. The clone started at commit 01d3c2d and moved forward twice while its build went on:

- At 05:55, with synthesis to the ECO's threshold swaps built, to 93007ad. That commit gives the
  final stage its timing of each corner and empties ``signoff/pending``, and changes no input of
  an earlier stage. ``make signoff`` was started again and ran the final stage and sign-off, which
  failed on one slew (below).
- At 06:27 to 3955633, which gives the ECO its rounds and its slew trigger. ``make signoff`` was
  started again, and its stage keys ran the ECO, the swaps, the final stage and sign-off anew.

Every stage ran in this build, each from the commit that it names below, and no stage input differs
between those commits and 3955633, the release commit. Later commits change only documents and
run records.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Ended
     - Wall time
   * - Synthesis (started 03:56:40)
     - 01d3c2d
     - 04:00:35
     - 3 min 55 s
   * - Floorplan
     - 01d3c2d
     - 04:02:28
     - 1 min 53 s
   * - Placement
     - 01d3c2d
     - 04:13:53
     - 11 min 25 s
   * - Clock tree and its hold repair (3,216 hold buffers)
     - 01d3c2d
     - 04:31:57
     - 18 min 4 s
   * - Global route (1 hold buffer)
     - 01d3c2d
     - 04:43:54
     - 11 min 57 s
   * - Detailed route (18.9 GB peak, beside run 31's sign-off)
     - 01d3c2d
     - 05:22:12
     - 38 min 18 s
   * - ECO, three analyses and two routed rounds (started 06:26:43)
     - 3955633
     - 07:36:33
     - 69 min 50 s
   * - Threshold swaps (36)
     - 3955633
     - 07:43:28
     - 6 min 55 s
   * - Fill, final report, timing of each corner and GDS
     - 3955633
     - 07:53:38
     - 10 min 10 s
   * - Sign-off (``--record``) and the project's own checks
     - 3955633
     - 08:31:46
     - 38 min 8 s
   * - ``signoff run --release``
     - 3955633
     - 09:20:17
     - 48 min 16 s (beside the hand-off and a CI rehearsal)

Taken together the stages of the final build took 3 h 30 min 35 s (1 h 25 min 32 s to the first detailed route, 1 h 16 min 45 s for the ECO and the swaps, 48 min 18 s to the end of sign-off) of wall time. The first ECO route and
the final stage and sign-off of 93007ad (29 min and 27 min) are not counted, since the later
commits ran them again.

ECO
===

.. code-block:: text

   [INFO FLW-0757] ECO: setup 0.0 ps, hold -5.0 ps, 2 hold misses at scan inputs or inputs, 10 slew or capacitance misses at SS before repair.
   [INFO FLW-0756] ECO: 18 new or resized cells.
   [INFO FLW-0759] ECO: 133 changes written, 32 nets to route again.
   [INFO FLW-0772] ECO: 32 nets touched, wires of 0 nets taken out.
   [ERROR DRT-1231] Pin u_out_fifo.side_q\[46\]\[16\]$_DFFE_PP_/SE does not have access point
   [INFO FLW-0772] ECO: 33 nets touched, wires of 1 nets taken out.
   [INFO FLW-0757] ECO: setup 13.0 ps, hold 3.2 ps, 0 hold misses at scan inputs or inputs, 1 slew or capacitance misses at SS before repair.
   [INFO FLW-0756] ECO: 1 new or resized cells.
   [INFO FLW-0759] ECO: 7 changes written, 2 nets to route again.
   [INFO FLW-0757] ECO: setup 13.0 ps, hold 3.2 ps, 0 hold misses at scan inputs or inputs, 0 slew or capacitance misses at SS before repair.
   [INFO FLW-0759] ECO: 0 changes written, 0 nets to route again.

The first round repaired the two hold misses at scan inputs and inputs that the first route left
(-5.0 ps at SS, -4.7 ps at FF) and ten slew misses at SS, with 18 new or resized cells. Its route
stopped once on DRT-1231 at an untouched pin (10 min 56 s), as in run 32, and routed on the retry
(17 min 56 s). Between the two commits of 05:55 and 06:27 that route went to the final stage
directly, and sign-off's electrical check then failed on one pin:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 350 s
           fail slew/func/SS: 1 pins over; worst input273/A 0.3309 ns (at most 0.32)

``in_data[58]`` was not on the change list, but the rerouted ``in_data`` nets now ran beside it and
its capacitance rose from 24.6 to 27.2 fF, which took the slew at its input buffer from 297 to 331
ps. The second round, run on the routed result, found that miss and mended it with one buffer and
two nets, routed in 20 min 35 s without a retry. The third analysis found nothing to change.

Sign-off
========

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 383 s
   PASS  clocks       10 of 10 items passed, 820 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS xdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   make signoff passed

Sign-off's clocks check reads the worst clock-pin slew at TT as 44.648 ps (0 of 14,418 pins over
60 ps) and the worst port register 24.0 ps from the mean at SS (0 of 486 over 50 ps). Its IR check
reads 1.81% on VDD and 1.68% on VSS at 102.2 mW (estimate).

Every project check passed beside it: layout checks (51.9% utilization at the floorplan),
four-state reset (259 cycles to ready), scan shift, cell shares (SLVT 0.09%, gated flops 99.97%),
workload power, idle SRAM enables (none), the IR map (1.16% VDD, 1.14% VSS) and the five release
1.1 checks:

.. code-block:: text

   HOLD BUFFERS PASS: 3223 hold buffers, limit 5000
   SS: mean insertion 470.0 ps, skew 188.6 ps, worst clock-pin slew 50.0 ps, worst port register -24.0 ps (u_ingress.mid_fragment_q$_SDFFE_PP0P_)
   CLOCK TARGETS PASS
   FIGURE clock_power_mw 7.127
   FIGURE full_load_cells_mw 35.74
   SS hold  flow     10.6 ps, sign-off     10.6 ps, apart  0.0 ps
   FLOW TIMING PASS

The release run on the same build, with the runs/signoff.csv that the record run had just
written:

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 993 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS xdc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make handoff``, beside it and from the record run's parasitics, wrote every view without an
error.

Figures
=======

Clock figures are from ``scripts/clock_tree.sh`` on the final database with sign-off's
parasitics; slack is sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23 (release 1.0)
     - Run 33 (release 1.1)
     - Release 1.1 target
   * - Mean insertion delay, SS / TT / FF (ps)
     - 675.8 / 500.2 / 401.0
     - 470.0 / 346.2 / 276.3
     - at most 550 at SS
   * - Skew, SS / TT / FF (ps)
     - 142.5 / 108.4 / 99.1
     - 188.6 / 146.1 / 122.3
     -
   * - Worst clock-pin slew, SS / TT / FF (ps)
     - 50.3 / 41.8 / 38.6
     - 50.0 / 44.6 / 42.9
     - at most 60 at TT (sign-off)
   * - Worst port register from the mean, SS / TT / FF (ps)
     - 42.5 / 30.7 / 24.0
     - 24.0 / 23.9 / 25.4
     - at most 40 at SS
   * - Hold buffers (scan, functional)
     - 13,324 (8,812, 4,512)
     - 3,223 (1,529, 1,694)
     - at most 5,000
   * - Standard cells, area
     - 107,793, 14,982.1 um2
     - 96,572, 14,235.5 um2
     - at most 14,400 um2
   * - Clock-tree power at full load (sign-off)
     - 7.886 mW
     - 7.127 mW
     - below 7.886 mW
   * - Standard-cell power at full load (workload check); idle and quarter-load shares
     - 37.19 mW; 1.1% and 27.9%
     - 35.74 mW; 0.6% and 27.6%
     - below 37.19 mW
   * - Setup WNS func, SS / TT / FF (ps)
     - +7.7 / +165.9 / +224.4
     - +13.0 / +139.5 / +208.2
     -
   * - Setup WNS shift, SS / TT / FF (ps)
     - +4,460 / +4,613 / +4,703
     - +4,438 / +4,595 / +4,683
     -
   * - Hold WNS func, SS / TT / FF (ps)
     - +30.7 / +17.8 / +8.6
     - +10.9 / +13.1 / +8.1
     -
   * - Hold WNS shift, SS / TT / FF (ps)
     - +30.7 / +17.8 / +8.6
     - +10.6 / +12.9 / +8.1
     -
   * - Flow's final slack against sign-off's, worst corner
     - 10.4 ps apart (hold at FF)
     - 0.0 ps at every corner
     - within 3 ps
   * - IR drop VDD / VSS (sign-off, estimate)
     - 1.81% / 1.68%
     - 1.81% / 1.68%
     - at most 2.4%

Clock-tree power by part of the tree at full load (``make clock-power-parts`` on run 33's build,
the flow's extraction), against run 23's 7.857 mW by the same script:

.. code-block:: text

   CLOCK POWER clock gates                203 cells   0.131 mW
   CLOCK POWER buffers ahead of gates     152 cells   1.444 mW
   CLOCK POWER buffer chains              120 cells   0.361 mW
   CLOCK POWER buffers to registers      2108 cells   4.829 mW
   CLOCK POWER SRAM feeds                  31 cells   0.360 mW
   CLOCK POWER total                     2615 cells   7.127 mW, parasitics extracted (6_final.spef)

The saving of 0.73 mW comes from the buffers that drive registers (3,134 cells and 5.14 mW in run
23, 2,108 and 4.83 mW here), the tree ahead of the gates (1.69 to 1.44 mW), the chains (0.46 to
0.36 mW) and the SRAM feeds (0.44 to 0.36 mW).

Ten worst endpoints
===================

From sign-off's timing reports of the record run (``scripts/worst_endpoints.py``).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack (ps)
     - Endpoint
     - Start point
   * - func
     - SS
     - setup
     - +13.0
     - ``u_align.a_data[127]$_DFFE_PP_/D``
     - ``u_payload_queue.word_desc[8]$_DFFE_PP_/QN``
   * - func
     - SS
     - setup
     - +15.2
     - ``g_engine[5].u_engine.state_q[0][15]$_DFFE_PP_/D``
     - ``g_engine[5].u_engine.in_stage2_q[1]$_SDFF_PP0_/QN``
   * - func
     - SS
     - setup
     - +16.3
     - ``g_engine[5].u_engine.state_q[0][143]$_DFFE_PP_/D``
     - ``g_engine[5].u_engine.in_stage2_q[1]$_SDFF_PP0_/QN``
   * - func
     - SS
     - setup
     - +17.5
     - ``_167039_/ENA``
     - ``out_ready``
   * - func
     - SS
     - setup
     - +18.2
     - ``u_collect.ks_q[0][116]$_DFFE_PP_/D``
     - ``g_engine[5].u_engine.oldest_q$_SDFF_PP0_/QN``
   * - func
     - SS
     - setup
     - +18.4
     - ``u_dispatch.slot_next_q[0][40]$_DFFE_PP_/D``
     - ``g_engine[4].u_engine.slot_ready$_SDFF_PP0_/QN``
   * - func
     - SS
     - setup
     - +19.2
     - ``g_engine[5].u_engine.state_q[0][24]$_DFFE_PP_/D``
     - ``g_engine[5].u_engine.in_stage2_q[0]$_SDFF_PP0_/QN``
   * - func
     - SS
     - setup
     - +19.3
     - ``g_engine[5].u_engine.state_q[0][152]$_DFFE_PP_/D``
     - ``g_engine[5].u_engine.in_stage2_q[0]$_SDFF_PP0_/QN``
   * - func
     - SS
     - setup
     - +19.9
     - ``u_dispatch.slot_next_q[0][38]$_DFFE_PP_/D``
     - ``g_engine[4].u_engine.slot_ready$_SDFF_PP0_/QN``
   * - func
     - SS
     - setup
     - +20.2
     - ``u_dispatch.slot_next_q[0][36]$_DFFE_PP_/D``
     - ``g_engine[4].u_engine.slot_ready$_SDFF_PP0_/QN``
   * - shift
     - SS
     - setup
     - +4438.3
     - ``u_ingress.u_ingress_gate.u_cell/ENA``
     - ``in_valid``
   * - shift
     - SS
     - setup
     - +4451.2
     - ``_167033_/ENA``
     - ``in_valid``
   * - shift
     - SS
     - setup
     - +4501.3
     - ``_167006_/ENA``
     - ``in_valid``
   * - shift
     - SS
     - setup
     - +4507.8
     - ``_167007_/ENA``
     - ``in_valid``
   * - shift
     - SS
     - setup
     - +4508.2
     - ``u_ingress.beat_data[25]$_DFFE_PP_/D``
     - ``in_data[25]``
   * - shift
     - SS
     - setup
     - +4514.6
     - ``_167005_/ENA``
     - ``in_valid``
   * - shift
     - SS
     - setup
     - +4519.0
     - ``u_ingress.beat_data[60]$_DFFE_PP_/D``
     - ``in_data[60]``
   * - shift
     - SS
     - setup
     - +4521.9
     - ``u_ingress.beat_data[29]$_DFFE_PP_/D``
     - ``in_data[29]``
   * - shift
     - SS
     - setup
     - +4524.8
     - ``u_ingress.beat_data[31]$_DFFE_PP_/D``
     - ``in_data[31]``
   * - shift
     - SS
     - setup
     - +4530.2
     - ``u_ingress.beat_data[23]$_DFFE_PP_/D``
     - ``in_data[23]``
   * - func
     - FF
     - hold
     - +8.1
     - ``u_context.data_2_q[53]$_DFFE_PP_/D``
     - ``u_ingress.beat_data[53]$_DFFE_PP_/QN``
   * - func
     - FF
     - hold
     - +8.1
     - ``u_coalesce.u_tail1.u_macro/wd_in[11]``
     - ``u_coalesce.line_q[139]$_DFFE_PP_/QN``
   * - func
     - FF
     - hold
     - +8.6
     - ``u_coalesce.u_tail0.u_macro/wd_in[6]``
     - ``u_coalesce.line_q[6]$_DFFE_PP_/QN``
   * - func
     - FF
     - hold
     - +8.6
     - ``u_coalesce.u_tail1.u_macro/wd_in[6]``
     - ``u_coalesce.line_q[134]$_DFFE_PP_/QN``
   * - func
     - FF
     - hold
     - +9.0
     - ``u_context.u_ctx0.u_macro/ce_in``
     - ``u_ingress.beat_data[0]$_DFFE_PP_/QN``
   * - func
     - FF
     - hold
     - +9.0
     - ``u_coalesce.u_tail1.u_macro/wd_in[13]``
     - ``u_coalesce.line_q[141]$_DFFE_PP_/QN``
   * - func
     - FF
     - hold
     - +9.2
     - ``u_context.data_2_q[28]$_DFFE_PP_/D``
     - ``u_ingress.beat_data[28]$_DFFE_PP_/QN``
   * - func
     - FF
     - hold
     - +9.3
     - ``u_context.data_2_q[37]$_DFFE_PP_/D``
     - ``u_ingress.beat_data[37]$_DFFE_PP_/QN``
   * - func
     - FF
     - hold
     - +9.4
     - ``u_payload_queue.beat_data_q[17][4]$_DFFE_PP_/D``
     - ``u_dispatch.beat_data[4]$_DFFE_PP_/QN``
   * - func
     - FF
     - hold
     - +9.7
     - ``u_context.bytes_2_q[0]$_DFFE_PP_/D``
     - ``u_ingress.port_keep_q[3]$_DFFE_PP_/QN``
   * - shift
     - FF
     - hold
     - +8.1
     - ``u_context.data_2_q[53]$_DFFE_PP_/D``
     - ``u_ingress.beat_data[53]$_DFFE_PP_/QN``
   * - shift
     - FF
     - hold
     - +8.1
     - ``u_coalesce.u_tail1.u_macro/wd_in[11]``
     - ``u_coalesce.line_q[139]$_DFFE_PP_/QN``
   * - shift
     - FF
     - hold
     - +8.6
     - ``u_coalesce.u_tail0.u_macro/wd_in[6]``
     - ``u_coalesce.line_q[6]$_DFFE_PP_/QN``
   * - shift
     - FF
     - hold
     - +8.6
     - ``u_coalesce.u_tail1.u_macro/wd_in[6]``
     - ``u_coalesce.line_q[134]$_DFFE_PP_/QN``
   * - shift
     - FF
     - hold
     - +9.0
     - ``u_context.u_ctx0.u_macro/ce_in``
     - ``u_ingress.beat_data[0]$_DFFE_PP_/QN``
   * - shift
     - FF
     - hold
     - +9.0
     - ``u_coalesce.u_tail1.u_macro/wd_in[13]``
     - ``u_coalesce.line_q[141]$_DFFE_PP_/QN``
   * - shift
     - FF
     - hold
     - +9.2
     - ``u_context.data_2_q[28]$_DFFE_PP_/D``
     - ``u_ingress.beat_data[28]$_DFFE_PP_/QN``
   * - shift
     - FF
     - hold
     - +9.3
     - ``u_context.data_2_q[37]$_DFFE_PP_/D``
     - ``u_ingress.beat_data[37]$_DFFE_PP_/QN``
   * - shift
     - FF
     - hold
     - +9.4
     - ``u_payload_queue.beat_data_q[17][4]$_DFFE_PP_/D``
     - ``u_dispatch.beat_data[4]$_DFFE_PP_/QN``
   * - shift
     - FF
     - hold
     - +9.7
     - ``u_context.bytes_2_q[0]$_DFFE_PP_/D``
     - ``u_ingress.port_keep_q[3]$_DFFE_PP_/QN``


Pictures
========

``r33-final.png`` is the final layout (the README's picture). ``r33-tree.png`` shows the trunk
(blue), the branches (green), the taps (orange) and the clock gates (red) over the floorplan, found
from the final database (``scripts/tree_picture.py``).

What was not run
================

- Sign-off's DRC deck ran on 129 of the die's 644 windows, its default draw.
- The release flow's ECO fallback (a full route from the guides on a fourth try) did not run.
