=====================================================
Run 19: port registers balanced at the tree stage
=====================================================

Run 19 is the first ``make signoff`` of the new flow from a clean checkout (commit 04a64b9) with an
empty build folder, on 8 threads: scan chains grouped by clock gate (run 16), the port registers
brought to the mean arrival at the tree stage, and the ECO on the routed database acting only on
what the threshold swaps cannot mend. The aim was one detailed route instead of two, so that
``make signoff`` fits in about five hours.

Tree stage
==========

``flow/port_clock.tcl`` holds the ECO's procedures for the port registers, and ``flow/cts.tcl``
now calls them once the SDC counts from the built tree. The stage also gives the scan outputs their
port buffers, which the ECO used to add. The same stage on run 16's placement (4 threads) gave
exactly the same result as the clean run.

.. code-block:: text

   [INFO FLW-0750] Built tree, slow corner: port registers up to 92.3 ps from the mean (reset_stage1_q$_DFF_P_), 11 over 50 ps.
   [INFO FLW-0752] Clock balance: clkbuf_regs_2_clk and 3 port registers moved to delaynet_140_clk, 94.4 ps earlier at the slow corner, worst offset 18.3 ps.
   [INFO FLW-0752] Clock balance: clkbuf_1_1__f_core_clk and 186 port registers moved to delaynet_158_clk, 44.7 ps earlier at the slow corner, worst offset 21.8 ps.
   [INFO FLW-0750] Clock balance pass 3, slow corner: port registers up to 29.8 ps from the mean (u_collect.ks_q\[0\]\[137\]$_DFFE_PP_), 0 over 50 ps.
   [INFO FLW-0750] Clock balance pass 3, fast corner: port registers up to 18.7 ps from the mean (u_ingress.mid_fragment_q$_SDFFE_PP0P_), 0 over 50 ps.
   [INFO FLW-0720] cts slow setup worst slack      0.7 ps  tns        0.0 ps
   [INFO FLW-0720] cts fast hold  worst slack      7.2 ps  tns        0.0 ps

``scripts/clock_tree.sh`` on the tree stage's database (estimated parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 (no balancing)
     - Run 19
   * - Mean insertion delay, SS / TT / FF (ps)
     - 706.2 / 518.7 / 413.4
     - 703.8 / 516.9 / 411.9
   * - Skew, SS / TT / FF (ps)
     - 165.4 / 128.6 / 108.5
     - 142.3 / 102.8 / 79.9
   * - Port registers over 50 ps, SS / TT / FF
     - 11 / 8 / 6
     - 0 / 0 / 0
   * - Worst port register from the mean, SS / TT / FF (ps)
     - +92.3 / +74.2 / +64.5
     - +29.0 / +20.2 / +18.2
   * - Worst register clock-pin slew, SS / TT / FF (ps)
     - 66.2 / 58.5 / 55.6
     - 66.2 / 58.5 / 55.6
   * - Hold buffers after the tree stage's repair
     - 3,656
     - 3,615
   * - Standard cells after the tree stage
     - 98,060
     - 98,022

The mean insertion delay stays about 700 ps at SS, against the aim of about 450 ps. Sign-off's clock
slew limit is 60 ps at TT, and the worst pin here is 58.5 ps with estimated parasitics (run 15's
final layout: 40.0 ps with extraction).

Global route
============

Synthesis to the end of the tree stage took 30 minutes. Global route then stalled in hold repair.
Setup repair finished, and hold repair started with 221 endpoints under the 10 ps margin and
-10.0 ps of worst slack. It slowed to about one buffer every two minutes: 45 buffers by 21:58 and
64 by 22:39, 1 h 35 min into the step, with the worst slack at +4.3 ps and still under the margin. In run 13 the same
step inserted 1,236 hold buffers in under 15 minutes. A stack sample showed the time in the global
router's search for nets near an overflow (``FastRouteCore::getCongestionNets``), which runs on
every incremental update once a reroute leaves overflow that it cannot clear.

With detailed routing at 2 h 40 min still ahead, the run could not finish within the session, and
it was stopped in global route. No routed result or sign-off exists for run 19.

Global route trial and detailed route
=====================================

To see whether the rest of the flow holds, global route ran again on the clean run's tree stage
with setup repair only (``flow/groute_repair.tcl``, 4 threads), and the flow's detailed route
followed on 8 threads. The step took 15 min 36 s. Detailed routing took 2 h 42 min at 40.1 GB and
ended with no violation after eight iterations.

.. code-block:: text

   [INFO FLW-0720] grt slow setup worst slack      0.0 ps  tns        0.0 ps
   [INFO FLW-0720] grt fast hold  worst slack    -10.0 ps  tns      -75.8 ps
   [INFO FLW-0720] eco_start slow setup worst slack    -18.3 ps  tns     -196.8 ps
   [INFO FLW-0720] eco_start slow hold  worst slack    -23.4 ps  tns     -111.6 ps
   [INFO FLW-0720] eco_start fast hold  worst slack    -19.0 ps  tns     -178.6 ps
   [INFO FLW-0750] Before the ECO, slow corner: port registers up to -42.6 ps from the mean (g_engine\[1\].u_engine.mid_high_q\[4\]\[11\]$_DFFE_PP_), 0 over 50 ps.
   [INFO FLW-0750] Before the ECO, fast corner: port registers up to -24.5 ps from the mean (g_engine\[1\].u_engine.mid_high_q\[4\]\[11\]$_DFFE_PP_), 0 over 50 ps.

With extracted parasitics, the port registers stay within 50 ps of the mean at both corners after
routing, so the balancing at the tree stage holds up. The ECO's analysis moved the tree once more
because one register lay beyond its 40 ps trigger. Timing did not hold up: setup misses by 18.3 ps
at SS, and hold by 23.4 ps at SS and 19.0 ps at FF, well beyond what the swaps mend. The ECO
therefore repairs and writes a change list, and ``make signoff`` would route a second time. The
analysis took 7 minutes:

.. code-block:: text

   [INFO RSZ-0032] Inserted 269 hold buffers.
   [INFO FLW-0756] ECO: 331 new or resized cells.
   [INFO FLW-0759] ECO: 2399 changes written, 636 nets to route again.
   [INFO FLW-0720] eco slow setup worst slack      7.1 ps  tns        0.0 ps
   [INFO FLW-0720] eco fast hold  worst slack      8.0 ps  tns        0.0 ps

The change list was not played and routed in this session, so run 19 has no final layout.

.. image:: r19-trial-route.png

The picture is the trial's routed database before the ECO (``scripts/layout_picture.py``). The
open items stand in ``signoff/pending`` under the key ``make-signoff``. Run 13,
with hold repaired at global route, left -6.9 ps of setup and -4.4 ps of hold at FF in the flow's final report, and -9.4 ps of hold in sign-off.

Threshold swaps on the trial
============================

Later, ``flow/eco_swap.tcl`` ran alone on the trial's routed database (8 threads, 10 minutes), and
a fresh session timed its result with extraction (run 19c). The swaps alone took setup from -18.3
to +4.6 ps. They changed 662 cells, 236 to a faster threshold and 417 to a slower one, and 10
drivers to SLVT for slew. Eight hold endpoints were left:

.. code-block:: text

   [INFO FLW-0720] swapped_fresh slow setup worst slack      4.6 ps  tns        0.0 ps
   [INFO FLW-0720] swapped_fresh slow hold  worst slack     -7.9 ps  tns      -14.4 ps
   [INFO FLW-0720] swapped_fresh fast hold  worst slack    -10.2 ps  tns      -35.1 ps
   u_ingress.skid_data_q[43]$_DFFE_PP_/D                       -10.21 (VIOLATED)
   u_coalesce.entry_data_q[2][211]$_DFFE_PP_/SI                 -6.79 (VIOLATED)
   u_ingress.skid_data_q[32]$_DFFE_PP_/D                        -5.83 (VIOLATED)
   u_coalesce.entry_data_q[2][192]$_DFFE_PP_/SI                 -4.58 (VIOLATED)
   reset_stage1_q$_DFF_P_/D                                     -4.02 (VIOLATED)

Six of them come from input ports, which the flow repaired against a budget that counts from the
mean arrival, while routing moved the registers' clock by up to 30 ps. The other two are scan
inputs that the neighbouring flop's output drives with no cell between, which no threshold swap can
delay.

Fix
===

The setup loss after routing is within the swaps' reach. Hold is not, for input ports and for scan
inputs with no cell on the path. The tree stage now repairs hold with 20 ps to spare (10 before),
and input ports with a further 20 ps, which the SDC gives the tree stage's repair only
(``constraints/flow.sdc``, ``flow/cts.tcl``). Setup is repaired with 10 ps to spare. The ECO moves the
tree only for a port register beyond 45 ps, since routing left one at 42.6 ps. Global route keeps
setup repair only. Runs 20 and 21 try this.
