=====================================================================
Run 31: first ``make signoff`` of the release 1.1 flow, two failures
=====================================================================

Run 31 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` from a clean clone of commit 3593772
with an empty build folder. It is the first run of the release 1.1 flow from synthesis to sign-off.
It took 3 h 5 min (02:18 to 05:23), beside the trials of run 32 on the same machine. Its placement
equals run 23's, and its tree, global route and first detailed route repeat runs 29 and 30 at 8
threads.

Sign-off passed every check but one, and the project's checks passed but one:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
           fail pending/cell_area_um2: nothing fails under the pending row xdc:goals:cell_area_um2: remove the row
   SIGNOFF FAIL xdc (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, record

   FLOW TIMING FAIL: hold at SS 3.9 ps apart
   FLOW TIMING FAIL: setup at TT 6.7 ps apart
   FLOW TIMING FAIL: setup at FF 5.5 ps apart

Pending rows
============

``signoff/pending`` still listed the area goal that the build now meets (14,235.4 um2 against
14,400), and sign-off fails a row under which nothing fails. The rows of the project's own keys
were stale as well, since every own check but flow-timing passed. The list is empty from commit
cff9740.

Flow timing
===========

The flow's slack came from the stock final report at SS and FF and from one session at TT that
read the final SDC. Both count the port budgets from ``u_coalesce.line_q[212]``, the register that
the tree stage found nearest the mean with estimated parasitics, because each stage hands on the
SDC that the tree stage wrote. Sign-off reads the constraints after its extraction in one session
for each corner, and picks ``g_engine[4].u_engine.mid_sum_q[1][8]`` at SS,
``g_engine[0].u_engine.mid_sum_q[1][4]`` at TT and ``g_engine[5].u_engine.state_q[0][42]`` at FF.
The worst hold at SS is a scan input path (``scan_in[3]``), whose input delay counts from that
register.

The final stage now times each corner in a session of its own, with ``constraints/flow.sdc`` read
after the extraction (``flow/final_timing.tcl``). On run 31's final database that gives exactly
sign-off's slack:

.. list-table::
   :header-rows: 1

   * - Corner
     - Stock report, setup / hold (ps)
     - Per-corner session, setup / hold (ps)
     - Sign-off, setup / hold (ps)
   * - SS
     - +7.9 / +6.3
     - +7.9 / +10.2
     - +7.9 / +10.2
   * - TT
     - +145.3 / +9.6
     - +138.6 / +11.9
     - +138.6 / +11.9
   * - FF
     - +214.0 / +8.1
     - +208.5 / +8.1
     - +208.5 / +8.1

The ECO and the swaps read the constraints again after their own extraction, with both corners in
one session. Their reference is the register whose larger offset from the two means is the
smallest, and their hold at SS read +13.4 ps against sign-off's +10.2 ps.

Figures
=======

Every release 1.1 target was met. Sign-off's and the project's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 31
     - Target
   * - Hold buffers (scan, functional)
     - 3,223 (1,529, 1,694)
     - at most 5,000
   * - Mean insertion delay at SS / TT / FF
     - 470.0 / 346.2 / 276.3 ps
     - at most 550 ps at SS
   * - Skew at SS / TT / FF
     - 188.0 / 145.5 / 121.7 ps
     -
   * - Worst clock-pin slew at SS / TT / FF
     - 48.2 / 42.9 / 41.1 ps
     - at most 60 ps at TT
   * - Worst port register from the mean at SS / TT / FF
     - 24.0 / 23.9 / 25.4 ps
     - at most 40 ps at SS
   * - Clock-tree power at full load (sign-off)
     - 7.128 mW
     - below 7.886 mW
   * - Standard-cell power at full load (workload check)
     - 35.74 mW (idle 0.6%, quarter load 27.6%)
     - below 37.19 mW
   * - Standard-cell area (sign-off)
     - 14,235.4 um2
     - at most 14,400 um2
   * - Setup, func, SS / TT / FF
     - +7.9 / +138.6 / +208.5 ps
     -
   * - Hold, func, SS / TT / FF
     - +10.5 / +12.1 / +8.1 ps
     -
   * - Hold, shift, SS / TT / FF
     - +10.2 / +11.9 / +8.1 ps
     -
   * - IR drop, VDD (sign-off, estimate)
     - 1.81%
     - at most 2.4%

The ECO's change list was that of run 30 (18 cells, 32 nets), and this flow still took out every
signal wire and routed from the guides (38 min 55 s on 8 threads, 18.8 GB, beside another route).
Its extraction then read FF hold +1.4 ps where the ECO had estimated +3.2 ps, since every wire had
moved; the swaps brought it to +8.1 ps. Run 32 keeps the untouched wires instead.
