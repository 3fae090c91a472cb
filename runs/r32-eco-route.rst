==================================================================
Run 32: ECO route that keeps every wire the change list leaves
==================================================================

Run 32 played the ECO's change list of run 30 (18 new or resized cells, 32 nets) on run 30's
routed database and routed it with every other wire kept. This is the second attempt at an ECO
that routes only what it changed. The first, run 24, routed the open nets in groups in cut-down
copies of the database and was dropped when the merge found a short. Run 32 ran twice on 6
threads, beside another detailed route on the same machine:

- 32a by hand, with ``flow/eco_apply.tcl`` changed to take out the wires of the touched nets only;
- 32b with ``make eco`` of commit 01d3c2d, in a build whose stages up to the route were run 30's,
  so that the ECO's analysis, the retry and the swaps ran as the flow runs them.

Both gave the same result, and their routed databases are equal byte for byte.

First try
=========

The first detailed route stopped in its first iteration, on a pin of a net that the ECO had not
touched:

.. code-block:: text

   [INFO FLW-0772] ECO: 32 nets touched, wires of 0 nets taken out.
       Completing 80% with 231 violations.
   [ERROR DRT-1231] Pin u_out_fifo.side_q\[46\]\[16\]$_DFFE_PP_/SE does not have access point
   Elapsed time: 15:29.92[h:]min:sec. CPU time: user 4820.92 sys 225.99 (542%). Peak memory: 18419212KB.

The pin's net (``net12996``, a scan-enable branch of 53 pins) lies 40 um from the nearest new or
resized cell, and no rerouted net comes within 25 um of it. The router's first iteration still
found 419 violations (231 when it stopped), also where nothing had changed, so it rips up kept
nets away from the change, and such a net's pin can then lack an access point. Run 15 stopped the
same way, with 638 and then 26,953 nets taken out, after an hour in its second iteration. Why the
kept wires read as violations was not found. The likeliest cause is that the router computes the
pins' access points afresh and a kept wire that ends at another point counts as a violation.

The second try took out that net's wire as well (``no_access.txt``), as ``signoff help closing``
(section ECOs) recommends, and routed:

.. code-block:: text

   [INFO FLW-0772] ECO: 33 nets touched, wires of 1 nets taken out.
   [INFO DRT-0267] cpu time = 00:35:36, elapsed time = 00:05:57, memory = 2502.47 (MB), peak = 2558.99 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 419 violations.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 2 violations.
   [INFO DRT-0195] Start 3rd guides tiles iteration.
       Completing 100% with 0 violations.
   [INFO DRT-0267] cpu time = 01:18:54, elapsed time = 00:14:25, memory = 17709.52 (MB), peak = 18460.32 (MB)
   Elapsed time: 22:38.20[h:]min:sec. CPU time: user 6986.10 sys 396.85 (543%). Peak memory: 18903372KB.

Pin access took 6 minutes and each of the first two iterations 7, since the router still visits
every tile. The route is therefore no faster than a full route from the guides (22 min 32 s on 12
threads in run 30), but it leaves the rest of the block as it was.

Wires kept
==========

The DEF of run 30's routed database and that of run 32's route were compared net by net
(``NETS`` section, routing statements). Of the 97,799 nets routed in both, 20 changed: 17 of the
32 that the list touched (the other 15 are new), ``net12996`` of the retry, and two nets
(``_084292_``, ``net11773``) that the router ripped up to clear a violation. Every other wire is
unchanged.

Timing
======

The flow's report on the routed result reads exactly the slack that the ECO had estimated on run
30's extraction with its changes, since every untouched net keeps its parasitics:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup SS
     - Hold SS
     - Hold FF
     - Cells, area
   * - Before the ECO (run 30, extracted)
     - 0.0
     - -5.0
     - -4.7
     - 96,556, 14,233.9 um2
   * - ECO's estimate after its changes
     - +13.0
     - +14.3
     - +3.2
     - 96,571, 14,235.4 um2
   * - Routed and extracted (``eco_routed``)
     - +13.0
     - +14.3
     - +3.2
     - 96,571, 14,235.4 um2
   * - After the threshold swaps (36 to a slower threshold)
     - +13.0
     - +14.3
     - +8.1
     - 96,571, 14,235.4 um2

Stage times of 32b
==================

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - ECO analysis (extraction, repair, change list)
     - 7 min
   * - First try: play the list, detailed route to DRT-1231
     - 16 min
   * - Second try: play the list, detailed route (0 violations)
     - 23 min
   * - Fill and the threshold swaps
     - 5 min

The ECO stage now routes only what it changed, with the fallback of a full route from the guides
on a fourth try. Not shown here: a list that needs more than one retry, and the fallback itself,
which ran in run 30 only as the flow's first detailed route.
