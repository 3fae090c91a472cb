=========================================
Runs 10 and 11: clock balance trials
=========================================

Run 9 (the routed pass) builds its tree with the committed ``cts.tcl``. Its port registers arrive
late against the mean clock arrival at the registers, which is what the port budgets count from.
At global route, at the slow corner, ``out_valid`` is 78 ps late, ``reset_stage1_q`` 60 ps, the
ingress valid flop and ``in_ready`` 53 ps and the ingress data registers 28 to 43 ps, against 30 ps.
The cause is the tree builder's delay chains. It balances each clock gate's subtree against the
registers beside it with chains of up to 24 buffers, sized from its own estimate of the subtree's
latency, and that estimate is off by up to 130 ps. For example, ``reset_stage1_q`` on the core clock
sits behind 24 delay buffers and arrives 130 ps after the engine flops at the fast corner.

Both trials started from the placement of run 9 and stopped after the clock tree and its repair.
A scratch version of ``cts.tcl`` sourced a balance step right after ``clock_tree_synthesis``. It walks
every chain of delay buffers from the root down, measures the mean slow-corner arrival of the
registers that the chain alone feeds, and removes or adds buffers until that mean meets the
target. Run 10 took as target the mean of the registers outside every chain, run 11 the mean of all
registers. Run 11 also added delay buffers ahead of any leaf net whose port registers were more than
15 ps early, and took the SRAM targets from clock-propagated arrivals only (the committed version's
filter also matches other tags at a clock pin).

.. list-table::
   :header-rows: 1

   * - Figure, after the tree and repair
     - Run 9 (committed)
     - Run 10
     - Run 11
   * - Mean register arrival, SS / FF (ps)
     - 807 / 501 (global route)
     - 756 / 473
     - 806 / 502
   * - Delay buffers moved by the balance step
     - none
     - 93
     - 103
   * - Setup WNS, SS (ps)
     - +2.1
     - +1.0
     - +1.0
   * - Hold WNS, SS / FF (ps)
     - -44.2 / -61.1
     - -7.4 / -24.9
     - -25.3 / -23.6
   * - Standard cells
     - 108,803
     - 109,239
     - 109,426
   * - Ingress registers against the mean, SS (ps)
     - +28 to +53
     - -52 to -21
     - -35 to -11
   * - Egress registers against the mean, SS (ps)
     - +24 to +78
     - -5 to +13
     - +10 to +16
   * - ``reset_stage1_q`` against the mean, SS (ps)
     - +60
     - -21
     - -4

The chain errors fell from 148 ps to 21 to 38 ps in two rounds. Hold after repair improved, but the
number of cells did not fall: the hold buffers are still needed on scan paths between branches that
part near the root. Those paths carry about 800 ps of clock that the two ends do not share, and the
5% derate on it costs up to 80 ps at the slow corner, which no balance removes. Only a shorter tree
would.

Neither trial was routed, and the trial script is not in the repository: the committed flow stays
the one that run 9 routed, and the balance step will be committed with the run that routes it. In run 11 the ingress registers ended 20 to 40 ps early at both corners,
because the SRAM chains and the slew upsizing that follow the balance moved the mean by about 40 ps
after the port step had looked. The next version runs the port step last and checks both corners.
The ingress clock gate itself (``u_ingress.u_ingress_gate``, enabled by ``in_valid``) arrives 140
to 210 ps before the mean in every run, because the flops it feeds sit below it. Whether sign-off
counts a clock gate as a port register is settled by the whole run of run 9.

Run 12 repeated run 11 with the port step moved after the SRAM chains and the slew upsizing. It
reported no leaf net more than 10 ps early and gave the same figures after the tree as run 11
(setup +1.0 ps, hold -25.3 ps at SS and -23.6 ps at FF, 109,385 cells). Its global route was
stopped unfinished to keep memory for the detailed route of run 13, so it has no further figures.
