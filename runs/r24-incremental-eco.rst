=====================================================
Run 24: an ECO route of the changed nets only
=====================================================

Run 24 takes run 23's routed database (a copy of its build folder) through the ECO with new
triggers and a detailed route that keeps every wire the change list does not touch. Before it, a
change list from the ECO cost a second full detailed route of about 2 h 40 min and 41 GB. The SDC
files of the copy had the tree stage's -20 ps minimum input delay replaced by 0, as the flow now
writes them.

Parasitics
==========

The ECO's analysis extracts the router's database with OpenRCX and the platform's rules. Its SPEF
of run 23 (``before.spef``) and sign-off's three SPEF files of the final database hold the same
resistances and capacitances for all 107,896 nets: a line-by-line comparison of the nets' sections
differs only in the cell names of the 76 threshold swaps. Timed with the flow's SDC on run 23's
final database, both give the same slack to 0.01 ps:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - Sign-off's SPEF (SS, FF)
     - +7.67
     - +213.73
     - +30.69
     - +8.61
   * - The ECO's own extraction
     - +7.67
     - +213.73
     - +30.69
     - +8.61

The ECO keeps its own extraction. Sign-off's report gives +224.4 ps of setup at FF on another
reference register.

Why run 15's route walked the whole block
=========================================

Run 15's attempt 15a routed 1,559 open nets (638 of them had lost their wires) with every other
wire kept. Its database was as intended: every net had its guides (986,057 read, against 988,531
in run 23's full route), fill cells had been taken out, the changed cells were legalized and
``check_placement`` passed, and only the touched nets had lost their wires. The router did not
take every net for open either, as its first iteration ended with 2,516 markers against 32,208 in a
full route:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:02:44, memory = 21436.36 (MB).
   [INFO DRT-0199]   Number of violations = 2516.
   [INFO DRT-0267] cpu time = 03:18:20, elapsed time = 00:26:39, memory = 37342.61 (MB), peak = 39189.45 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0267] cpu time = 03:24:04, elapsed time = 00:27:28, memory = 38233.20 (MB), peak = 39929.26 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_out_fifo.side_q\[7\]\[0\]$_DFFE_PP_/D does not have access point

The cause lies in the router. Its first three iterations always run over every tile of 7 by 7
gcells in the block (3,920 here). Finding existing wires, it only switches them to a mode that routes
the nets without wires and leaves the others alone. Each tile still builds its grid, reads every
shape in its region and checks them, and it keeps that work until its batch of tiles ends. An
iteration of 15a therefore took 74% of the time of a full route's first iteration and the same
memory. The stop on DRT-1231 is reported by a tile whose region holds a wire that reaches a pin
while none of that pin's access points lies in the tile. In both attempts it came in the third
iteration, whose tiles are shifted by 5 gcells.

The fix
=======

The ECO now takes out only the wires of the nets that its change list touches. In run 24 the
incremental global route that renews their guides took out exactly those 148 wires and no other.
The open nets are then routed where they are. Their guides and pins, 4 um larger on every side on
a grid of 2 um, make windows, and windows that touch make a group. For each group a session
(``flow/eco_route.tcl``) cuts a copy of the database down to the nets that reach the group's
windows, the cells that touch the windows or carry such a net, and the supply shapes in the
windows. It limits the gcell grid, and with it the die, to the group's box, so the router's tiles
cover only that box. Kept nets lose their guides in the copy, so the router leaves their wires
alone. The router's own check over the box (``check_drc``) before and after the route judges the
result: a new marker opens the nets that it names, a kept one with its guides back, and the route
runs again, up to three rounds. The wires of the open and opened nets are written out as the
wire decoder reads them, and ``flow/eco_merge.tcl`` encodes them into the database of the change
list, reads each back to compare, and checks every box again. A DRT-1231 adds its net to the open
ones and starts the route again. A group that reaches more than 8,000 kept nets sends the flow
back to the full detailed route.

The ECO's triggers were changed at the same time: it repairs every setup and hold miss with 2 ps
and 3 ps to spare, and moves the tree for a port register past 40 ps with an aim of 30 ps.

Attempts on the way
-------------------

Each ran on 4 threads, with a watch that stopped it past 20 GB.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Far nets hidden from the router (marked special, wires detached), whole block
     - 974 nets stopped it with DRT-0218 (a guide not connected), until their guides were taken out
       as well; then pin access took 8 min 9 s on 114,485 cells and memory passed 20 GB at 12% of
       the first iteration
   * - Copy cut down to windows of 8 um, whole block
     - pin access 3 min 51 s on 57,446 cells; 20 GB at 20% of the first iteration
   * - One group, gcell grid cut to its box
     - memory jumped from 8.6 to 20.2 GB at 75% of the first iteration: the router stretches the
       outer gcells of its grid to the die's edges, so the die is cut to the grid as well
   * - One group of 8 nets (68 by 91 um), every kept wire fixed
     - 8.5 GB, 4 min 24 s an iteration; 103 markers stayed, all between kept wires of clock nets
       and the supply rails, which the router's check of the same region does not report
   * - Kept wires inside the box movable, five iterations
     - groups 1 to 5 routed (table below); group 6 passed 20 GB while the router read its 18,255
       kept nets, before pin access
   * - Every kept wire fixed, a kept net opened only when a new marker names it
     - group 6 again passed 20 GB (22.2 GB) at the same point with 1,978 guides, so the memory
       follows the kept nets with wires, about 1 MB each, and not their guides

Results
=======

The analysis session on run 23's routed database (8 threads) read setup -4.0 ps at SS and hold
+3.4 ps at FF, and port registers up to 42.5 ps from the mean at SS. With the new triggers it
moved four subtrees (281 port registers under ``clkbuf_leaf_26_block_clk`` 36.5 ps earlier), gave
two early registers a delay buffer each, and repaired what the move cost:

.. code-block:: text

   [INFO FLW-0750] Clock balance pass 2, slow corner: port registers up to 28.8 ps from the mean (u_collect.head_q\[0\]$_SDFFE_PP0P_), 0 over 50 ps.
   [INFO FLW-0757] ECO: setup -22.9 ps, hold -4.6 ps before repair.
   [INFO RSZ-0032] Inserted 43 hold buffers.
   [INFO FLW-0756] ECO: 64 new or resized cells.
   [INFO FLW-0759] ECO: 458 changes written, 148 nets to route again.

.. list-table:: Slack in ps, the flow's SDC at SS and FF
   :header-rows: 1

   * - Database
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
     - Port registers, SS / FF
   * - Run 23's routed database, extracted
     - -4.0
     - +222.8
     - +26.5
     - +3.4
     - 42.5 / 24.0
   * - After the ECO's changes (new and changed nets estimated)
     - +2.3
     - +199.5
     - +20.3
     - +3.1
     - 28.8 / 16.1

The 148 open nets made six groups with windows of 4 um. ``make final THREADS=8`` ran the
committed flow (8139ba2, without the count of kept nets, which came after): analysis 6 min 33 s,
then each group on 4 threads. Group 6 was stopped as it began, since it had passed 20 GB in both
earlier tries:

.. list-table::
   :header-rows: 1

   * - Group
     - Open nets
     - Windows (um2)
     - Box (um)
     - Kept nets
     - Markers per iteration
     - Check before / after
     - Opened kept nets
     - Time
     - Peak (GB)
   * - 1
     - 4
     - 144
     - 8 by 13
     - 478
     - 0
     - 13 / 13
     - 0
     - 1 min 0 s
     - 2.7
   * - 2
     - 2
     - 996
     - 59 by 33
     - 4,720
     - 96, 55, 56, 55, 55
     - 40 / 40
     - 0
     - 8 min 43 s
     - 7.7
   * - 3
     - 2
     - 780
     - 39 by 31
     - 3,385
     - 42, 24, 24, 24, 24
     - 29 / 29
     - 0
     - 10 min 25 s
     - 7.6
   * - 4
     - 3
     - 1,084
     - 82 by 33
     - 3,191
     - 84, 39, 39, 39, 39; then 119, 77, 77, 77, 77
     - 34 / 36, then 34 / 34
     - 1
     - 22 min 55 s
     - 8.1
   * - 5
     - 3
     - 192
     - 15 by 15
     - 1,172
     - 59, 59, 61, 60, 58
     - 0 / 0
     - 0
     - 3 min 45 s
     - 3.5
   * - 6
     - 134
     - 5,872
     - 127 by 93
     - 18,255
     - not run
     - not run
     - not run
     - not run
     - over 20

The markers that stay at the end of each group are the clock-wire markers of the router's tiles.
In group 4 the router's check found two new shorts on M2 between the open net ``net26793`` and the
kept net ``net15154``, where the input pin of the new buffer ``wire26797`` lies under the kept
wire. The second round opened ``net15154`` and ended with no new marker in the copy. The merge of
groups 1 to 5 into the change list's database read every wire back unchanged, and its check of the
same boxes then found that short again:

.. code-block:: text

   [WARNING FLW-0790] ECO merge: new marker on net15154.
   [WARNING FLW-0790] ECO merge: new marker on net26793.
   [INFO FLW-0796] ECO merge: 170 markers in the groups' boxes before, 171 after, 2 new or moved nets on new ones.
   [ERROR FLW-0797] ECO merge: new markers on 2 new or moved nets.

The variant that let the router move every kept net inside a group's box (groups 1 to 5 in 1 to
9 minutes, at most 7.7 GB, 87 kept nets moved) ended the same way, with a short between
``net26793`` and the moved net ``net15035`` at the same pin.

Group 6 holds 134 of the 148 open nets: the bus ``line_data`` toward the bottom edge, the moved
ingress subtree's net ``delaynet_70_clk`` (41 by 32 um) and their hold buffers. Its windows
reach 18,255 kept nets, and the router passed 20 GB while it read them. No routed database of the
whole change list was therefore made, and the ECO's result was not extracted, timed, filled or
finished. Groups 1 to 5, 14 open nets, took 47 minutes, against the aim of 30 minutes for a few
hundred cells.

What is open
============

* A group whose windows reach more than about 8,000 kept nets cannot be routed this way within
  20 GB. The flow now counts the kept nets of every group first and, past 8,000, falls back to
  the full detailed route (2 h 40 min, 41 GB); on run 23's change list it would, since group 6
  reaches 18,062 by that count. The count was seen to trigger; the fallback's own route was not
  run. Splitting such a group into parts routed one after another, each merged before the next
  is cut, would keep it within bounds and has not been tried.
* The merge finds a short at ``wire26797``'s input pin that the cut-down copy's check does not,
  in both variants. Its cause is not known, and the merge stops on it.
* Each group walks its box three times with the router's fixed cost per tile, so a group of a few
  nets still takes minutes (group 4: 23 minutes in two rounds).
* The clock-wire markers of the router's tiles were compared with its own check in one box of
  run 23's routed database only; sign-off's DRC was not run on any result of this run.
* DRT-1231 did not occur in run 24, so the retry that opens its net has not run.
* Setup, hold and port registers after the route are not known; the figures above are the
  analysis session's, with estimated parasitics on the changed nets.

What went into the flow
=======================

The new triggers and the finding that the ECO's extraction equals sign-off's went into
``flow/eco.tcl``. The grouped route did not: with the short at the merge unexplained and the
largest group past 20 GB, it would stop a clean ``make signoff`` as soon as the change list is not
empty. Its scripts (``eco_route.tcl``, ``eco_merge.tcl``, ``eco_common.tcl`` and the changes to
``eco_apply.tcl`` and ``flow/flow.mk``, commits 69c5077 to edf2662) were taken out again in
8f150a3, and a non-empty list is routed again from the guides, as in run 23's flow.

The merged analysis session (commit 9bb9df4) was run once more on run 23's routed database, with
the tree stage's input margin taken out of its SDC:

.. code-block:: text

   [INFO FLW-0750] Clock balance pass 1, slow corner: port registers up to -26.4 ps from the mean (...), 0 over 50 ps.
   [INFO FLW-0757] ECO: setup -4.0 ps, hold 2.9 ps, 0 hold misses at scan inputs or inputs before repair.
   [INFO FLW-0759] ECO: 32 changes written, 11 nets to route again.

Run 23's port register at 42.5 ps makes the ECO move the tree, the -4.0 ps of setup is left to the
swaps, and the list of 32 changes would cost a full detailed route, which was not run.
