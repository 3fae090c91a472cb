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

Attempt 15c routed. The detailed route took 2 h 40 min on 8 threads and peaked at 41.0 GB, with
5 violations left after the iterations that clear them by rip-up and none at the end:

.. code-block:: text

   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 2:39:38[h:]min:sec. CPU time: user 66081.90 sys 1420.64 (704%). Peak memory: 40984608KB.

Its database was placed as the ``eco_route`` stage of the build folder and its stage key adopted
for the inputs of df5cd8b with the ``flow/eco_apply.tcl`` of ea8f2d6, because it had been routed by
hand outside make. ``make final`` then ran only the threshold swaps, the fill, the final report and
the GDS. The swaps changed 147 cells: one driver for slew, then 76 to a faster and 76 to a slower
threshold (some cells twice). The session's timer reads -6,782 ps of setup after the swaps, which
is an artefact of ``replace_cell`` in a session with two corners: the final report, in a fresh
session, reads +2.3 ps at SS and +8.0 ps of hold at FF.

The whole sign-off run, with ``--record``, gives SIGNOFF PASS with nothing pending. It ran from the
commit 04a64b9, whose testbench and sign-off configuration equal those of the layout's flow apart
from the emptied pending list, on this layout. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   clocks pass port_skew/func/SS/clk | 0.030738 ns (at most 0.05), g_engine[1].u_engine.mid_sum_q[1][2]$_DFFE_PP_/CLK at 0.6517, mean 0.6825; 0 of 487 port registers over
   clocks pass slew/func/TT | 40.026 ps (at most 60), reset_stage1_q$_DFF_P_/CLK; 0 of 14418 pins over
   ir pass drop/VDD | 1.8121 % (at most 2.4), 12.7 mV at u_context.u_key0.u_macro (9.44, 177.984)
   SIGNOFF PASS xdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table:: Sign-off slack (ps) and port registers
   :header-rows: 1

   * - Item
     - Run 14
     - Run 15
   * - Setup, func, SS / TT / FF
     - +7.3 / +149.0 / +214.8
     - +9.6 / +149.5 / +216.4
   * - Hold, func, SS / TT / FF
     - +8.0 / +8.9 / +7.1
     - +9.6 / +10.5 / +4.9
   * - Setup, shift, SS / TT / FF
     - +4,459 / +4,626 / +4,709
     - +4,460 / +4,626 / +4,710
   * - Worst port register from the mean, SS / TT / FF
     - 83.7 / 61.7 / under 50
     - 30.7 / 24.9 / 22.4
   * - Port registers over 50 ps
     - 2 / 2 / 0
     - 0 / 0 / 0
   * - Worst clock-pin slew, TT
     - n/a
     - 40.0
   * - IR drop, VDD / VSS (%)
     - 1.81 / 1.68
     - 1.81 / 1.68
   * - Standard-cell area (um2)
     - 15,214.9
     - 15,216.0
   * - Verdict
     - one item of clocks open
     - SIGNOFF PASS

The worst hold slack, +4.9 ps at FF in both modes, is on ``scan_in[2]`` into the first flop of
chain 2, which the ECO delayed with buffers of its own to bring it to the mean.

The project's own checks of the final layout, the ones that ``make signoff`` runs beside the sign-off
command, were then run on this database. Two failed at first, because neither had run since the
testbench's tail log moved into a package in the SRAM model (d517d29):

.. code-block:: text

   RESET FOUR STATE ERROR: iverilog failed:
   /work/main/tb/models/fakeram_256x128.sv:52: syntax error
   [ERROR STA-0169] build/power/idle.saif line 625,

Icarus takes no package-qualified name on the left of an assignment, so the model now imports the
package. Verilator writes the package as a top scope of its own in the SAIF file, which OpenSTA's
reader rejects, so the workload script keeps only the bench's top scope. The SAIF rule of
``scripts/power.mk`` also did not count the script's key, so a changed script left old SAIF files in
place; it does now. After these fixes every own check passes:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 15
   * - Scan shift
     - pass, 8 chains of 1,802 or 1,803 flops, 14,418 flops
   * - Four-state reset
     - pass, ``in_ready`` high 259 cycles after the release
   * - Cell shares
     - pass, SLVT 0.72% of cells, 99.97% of flops behind clock gates
   * - Workload power (standard cells, TT, extracted)
     - idle 0.43 mW, quarter load 10.39 mW, full load 37.26 mW; 1.2% and 27.9% of full load
   * - Clock tree power at full load
     - 7.91 mW of the standard cells' 37.26 mW (the report's Clock group)
   * - SRAM enables in the idle window
     - none
   * - Full-load IR map
     - 1.17% VDD, 1.15% VSS
   * - Layout check
     - pass

The power and IR figures rest on the SRAM power estimates and are estimates.

.. image:: r15-final.png

.. image:: r15-ir-map.png

The final layout (``scripts/layout_picture.py``) and the full-load IR map of VDD and VSS
(``make ir-map``: blue no drop, red at 2.4%).

``make handoff`` then wrote the hand-off views of this layout, each corner and mode in a session of
its own and each Liberty view timed with sign-off's extraction of its corner: the GDS, the
database, the LEF abstract with its obstructions cut back to the L (15 layers), Liberty and SPEF at
SS, TT and FF, the netlist with and without its 155,701 tap, filler and decap cells, and the SDC of
both modes. The first attempt stopped at once, because the library list named an INVBUF release
that the kit does not ship. The views were written, not read back into a top level.

This is a baseline from a flow assembled by hand, not a ``make signoff`` from a clean checkout.

The ECO's analysis ran by hand on 4 threads, outside make, with the flow variant ``ecoinc``;
``make eco`` runs the same two scripts on 8 threads.
