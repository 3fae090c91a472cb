=====================================
Run 15: the ECO in two sessions
=====================================

Run 15 was to route the ECO whose port search includes ``scan_in`` and give a signed-off baseline.
It ran on run 13's routed database, as run 14 did. The ECO was split into two sessions, so that
the detailed route could keep the wires that the ECO does not touch:

- ``flow/eco.tcl`` extracts, moves the clock taps of the port registers, buffers the scan outputs
  and repairs slew, setup and hold, as in run 14. It no longer writes a database. It compares the
  netlist and placement with those at its start and writes a change list of plain commands
  (``flow/eco_changes.tcl``).
- ``flow/eco_apply.tcl`` reads the router's own database, where nothing has been extracted, plays
  the change list, renews the guides of the touched nets by incremental global route and writes
  the database for the flow's detailed route.

The analysis took 8 minutes on 4 threads. It gave the same clock moves as run 14 and delayed the
three early first flops of chains in engine 1 as well:

.. code-block:: text

   [INFO FLW-0750] Before the ECO, slow corner: port registers up to 99.6 ps from the mean (reset_stage1_q$_DFF_P_), 194 over 50 ps.
   [INFO FLW-0753] Clock ECO: g_engine\[1\].u_engine.mid_sum_q\[1\]\[2\]$_DFFE_PP_ -83.4 ps early at the slow corner, 3 delay buffers.
   [INFO FLW-0750] Clock ECO pass 2, slow corner: port registers up to -34.5 ps from the mean (g_engine\[1\].u_engine.mid_sum_q\[1\]\[2\]$_DFFE_PP_), 0 over 50 ps.
   [INFO FLW-0750] Clock ECO pass 2, fast corner: port registers up to 22.4 ps from the mean (u_out_fifo.side_q\[4\]\[9\]$_DFFE_PP_), 0 over 50 ps.
   [INFO FLW-0756] ECO: 934 new or resized cells.
   [INFO FLW-0759] ECO: 6209 changes written, 1559 nets to route again.
   [INFO FLW-0720] eco slow setup worst slack      5.5 ps  tns        0.0 ps
   [INFO FLW-0720] eco fast hold  worst slack      8.0 ps  tns        0.0 ps

The detailed route that kept the untouched wires failed twice:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Wires taken out
     - Violations after iterations 0 and 1
     - Result
   * - 15a
     - the 638 touched nets that had wires (921 nets were new)
     - 2,516 and 1,514
     - stopped after 1 h 03 min in iteration 2: ``[ERROR DRT-1231] Pin
       u_out_fifo.side_q\[7\]\[0\]$_DFFE_PP_/D does not have access point``
   * - 15b
     - also every net of the 23,277 cells within 2 um of a new, moved or resized cell (26,953
       nets)
     - 27,661 and 2,624
     - stopped after 1 h 40 min in iteration 2: ``[ERROR DRT-1231] Pin
       g_engine\[2\].u_engine.state_q\[0\]\[104\]$_DFFE_PP_/D does not have access point``

In 15b the failing pin's net had kept its wire, and no new cell stood within 2 um of the flop. The
router gives a pin its access points once, at the start, with the kept wires of other nets in
place. When a later iteration rips up a kept net to clear a violation, the net's pin may have no
access point left, and the router stops. Iteration 0 also walks the whole block however few nets
are open (27 and 38 minutes), so keeping the wires saved less than half of the route's time even
where it worked. ``flow/eco_apply.tcl`` now takes out every signal wire, as run 14 did, and the
detailed route works from the guides (attempt 15c, started from the same change list).

Run 15 did not reach a whole sign-off run in this session, so the baseline stays run 14's:
every check passes except one item of ``clocks``, which ``signoff/pending`` lists.

The ECO's analysis ran by hand on 4 threads, outside make, with the flow variant ``ecoinc``;
``make eco`` runs the same two scripts on 8 threads.
