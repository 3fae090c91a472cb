==========================================
Run 26: stale slack in the threshold swaps
==========================================

Run 23's threshold swaps made 76 swaps, yet the stage then read more than 6.7 ns of negative
setup slack, while its own path list ended at +7.67 ps:

.. code-block:: text

   [INFO FLW-0764] Swap ECO pass 1: 73 swaps, setup -6754.1 ps, hold 8.6 ps.
   [INFO FLW-0764] Swap ECO pass 2: 0 swaps, setup -6754.1 ps, hold 8.6 ps.
   [INFO FLW-0720] eco_swap slow setup worst slack  -6754.1 ps  tns -3346218.8 ps
   [INFO FLW-0720] eco_swap fast setup worst slack  -6057.9 ps  tns -3030939.3 ps

Run 26 reran the swap stage and the finishing stage on run 23's routed database
(``eco_route.odb``) in a copy of run 23's build folder, with the flow's 8 threads held to 4 cores.
In that copy, the SDC files of the route and the ECO were first given back the 0 ps minimum input
delay in place of the tree stage's -20 ps hold margin, so that the final report sees sign-off's
budgets.

Cause
=====

The swap session reads no written SDC. It sources the flow's constraints itself, measures its
own reference pin for the port budgets (``g_engine[0].u_engine.input_key_q[10]$_DFFE_PP_/CLK``,
where the written SDC files name ``u_out_fifo.side_q[18][5]$_DFFE_PP_/CLK``) and sets no input
hold margin. Neither reference pin is on a swapped cell, and no clock-tree cell was swapped.

The fault is in the reading, not in any swap. When the 76 swaps were replayed with the worst slack
read after each one, setup never went below the -4.0 ps it started from. It reached +7.3 ps at the
BUFx10 ``place12390`` and ended at +7.7 ps. A session that read run 23's SPEF in place of
extracting gave the same -6754.1 ps, with a TNS of -4,548,110 ps on 2 threads against
-3,346,219 ps on 8. In that state the
worst endpoint was ``u_payload_queue.beat_bytes_q[20][1]$_DFFE_PP_/SE``. Its paths start at
``scan_en`` on the shift clock and have the right arrival, but a required time of zero:

.. code-block:: text

   WVERTEX u_payload_queue.beat_bytes_q[20][1]$_DFFE_PP_/SE
   WPATH rise tag=52002 slow ^max scan_clk ^ ... -max -from {scan_en, test_mode} -to {clk}
         arrival=6.754063974767632e-9 required=0.0 slack=-6.754063974767632e-9

A fresh session gives that pin a required time of 10,566.86 ps and +3,812.79 ps of slack. None of
the 76 swapped cells is among the 11 cells of its fanin. In the stale state, pin slack and path
enumeration were right. The stage's own path list ended at +7.67 ps, and a query of the slack at
every register data pin, SRAM input and output port found none negative. After that query the
worst slack read +7.7 ps again, as it did after ``sta::find_requireds`` alone or after
``sta::arrivals_invalid`` alone. OpenSTA's incremental worst and total slack therefore read
endpoint paths whose required times had not been computed again after the swaps.

Reading the worst slack after every swap hides the fault. The replay above stayed right, and so
did the loop itself with a read after its setup swaps and after each hold swap. With a single read
at one point of the loop, the figure was right after the setup swaps and the hold path search
(+7.67 ps), and wrong right after the first hold swap (-6774.4 ps). That swap takes the scan flop
``u_align.a_data[2]$_DFFE_PP_`` from SDFHx1 LVT to its RVT twin, whose clock pin has a different
capacitance (0.462 against 0.448 fF at SS), so the edit reaches its clock buffer. A single read
after the eighth hold swap (the input buffer ``input277``) gave +7.67 ps, and that run still ended
at -6754.1 ps, so later edits leave the required times stale again.

Run 23's loop chose its swaps from path searches and pin slacks, which were right, so its 76 swaps
stand. Its exit test and its stage report read the stale figures.

Fix
===

The swap stage now clears the timer with ``sta::arrivals_invalid`` after the slew swaps, after
the setup swaps and after the hold swaps of each pass, so that every later read starts from a full
update. Before its report, the stage compares the worst slack at each corner, setup and hold, with
the slack of the worst path, and stops with FLW-0767 if they differ by more than 0.5 ps. Added to
run 23's script, the same check stops there:

.. code-block:: text

   [ERROR FLW-0767] Swap ECO: worst max slack at slow is -6754.1 ps, but its worst path has 7.7 ps.

The fixed stage made the same 76 swaps as run 23 (3 for slew, 37 to a faster twin, 36 to a slower
one), and it ended after its first pass:

.. code-block:: text

   [INFO FLW-0764] Swap ECO pass 1: 73 swaps, then setup 7.7 ps at SS, hold 29.8 ps at SS and 8.6 ps at FF.
   [INFO FLW-0765] Swap ECO: 37 cells to a faster threshold, 36 to a slower one.
   [INFO FLW-0720] eco_swap slow setup worst slack      7.7 ps  tns        0.0 ps
   [INFO FLW-0720] eco_swap fast hold  worst slack      8.6 ps  tns        0.0 ps

A new session read the written database, extracted it with the same rules, read the SPEF at both
corners and sourced the flow's constraints. It agrees with the stage report to within 0.05 ps, and
reading the SPEF once more after the constraints (whose output loads come after it) changed none of
its figures. The final report comes from ``make final`` on the new database.

Results
=======

Slack in ps. The TNS is that of setup at SS, and every hold TNS is 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the swaps
     - Run 23, stage report
     - Run 26, stage report
     - Run 26, new session
     - Run 26, final report
   * - Setup at SS
     - -4.0
     - -6,754.1
     - 7.7
     - 7.67
     - 7.7
   * - Setup TNS at SS
     - -10.5
     - -3,346,218.8
     - 0.0
     - 0.0
     - 0.0
   * - Hold at SS
     - 26.5
     - 29.8
     - 29.8
     - 29.83
     - 30.7
   * - Setup at FF
     - 222.8
     - -6,057.9
     - 222.8
     - 222.78
     - 221.5
   * - Hold at FF
     - 3.4
     - 8.6
     - 8.6
     - 8.61
     - 8.6

The final report times the filled layout against the SDC that the tree stage wrote, with its own
reference pin, and differs from the stage by up to 1.3 ps. Run 23's final report read -1.8 ps of
hold at FF on ``in_data[61]`` because of the -20 ps input delay in that SDC. With the budget
restored it reads +8.6 ps.

Not checked
===========

Sign-off was not run on this database, and neither was ``make signoff``. The new session found
1,156 drivers without parasitics, and these were not examined. Nor was the OpenSTA edit that
leaves the required times unset. The guard compares only the worst slack, so a stale TNS with a
right worst slack would pass it.
