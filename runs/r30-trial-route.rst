============================================================
Run 30: detailed route of the release 1.1 flow (trial)
============================================================

Run 30 routed run 29's global-route database (designed tree, one hold call at 15 ps with the
kit's delay cells, run 23's placement) with the flow's detailed route, fill and final route steps,
on 12 threads, and then ran the flow's ECO analysis on the result. It is the first routed database
of the release 1.1 flow. The ECO's change list was not played or routed, and the swaps, the final
stage and sign-off were not run.

The router needed 22 min 32 s and 19.1 GB for the detailed route, where run 23 needed 2 h 41 min
and 40.8 GB on 8 threads. Its first iterations left about as many markers as run 23's (29,320 and
3,963 against 32,208 and 4,625), so the delay cells did not make the block harder to route. Each
iteration went about four times faster per thread. Run 23's tree gave 520 clock nets the tree
builder's double-spacing rule, which this tree no longer uses, and that is the likeliest cause.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29320.
   [INFO DRT-0199]   Number of violations = 3963.
   [INFO DRT-0199]   Number of violations = 2608.
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:57:54, elapsed time = 00:22:32, memory = 16635.26 (MB), peak = 19096.04 (MB)

The routed database (``r30-route.png``, same colours as the README's picture) keeps run 23's
placement, with the delay cells and the designed tree's buffers added.

The ECO's analysis of the routed database (its own extraction, equal to sign-off's by run 24):

.. code-block:: text

   [INFO FLW-0720] eco_start slow setup worst slack      0.0 ps  tns        0.0 ps
   [INFO FLW-0720] eco_start slow hold  worst slack     -5.0 ps  tns       -5.0 ps
   [INFO FLW-0720] eco_start fast hold  worst slack     -4.7 ps  tns       -6.5 ps
   [INFO FLW-0750] Before the ECO, slow corner: port registers up to -24.0 ps from the mean (u_ingress.mid_fragment_q$_SDFFE_PP0P_), 0 over 50 ps.
   [INFO FLW-0757] ECO: setup 0.0 ps, hold -5.0 ps, 2 hold misses at scan inputs or inputs before repair.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-0759] ECO: 126 changes written, 30 nets to route again.
   [INFO FLW-0720] eco slow hold  worst slack     -5.0 ps  tns       -5.0 ps

Clock figures with the same extraction (``scripts/clock_tree.sh``) and the project's counts:

.. list-table:: Routed database before the ECO
   :header-rows: 1

   * - Figure
     - Run 23 (final, sign-off's extraction)
     - Run 30
     - Release 1.1 target
   * - Mean insertion at SS / TT / FF
     - 675.8 / 500.2 / 401.0 ps
     - 470.0 / 346.2 / 276.3 ps
     - at most 550 ps at SS
   * - Skew at SS / TT / FF
     - 142.5 / 108.4 / 99.1 ps
     - 188.6 / 146.1 / 122.3 ps
     -
   * - Worst clock-pin slew at SS / TT / FF
     - 50.3 / 41.8 / 38.6 ps
     - 50.0 / 44.6 / 42.9 ps
     - 60 ps at TT
   * - Worst port register from the mean at SS / FF
     - 42.5 / 24.0 ps
     - 24.0 / 25.4 ps
     - 40 ps at SS
   * - Hold buffers (scan, functional)
     - 13,324 (8,812, 4,512)
     - 3,216 (1,528, 1,688)
     - at most 5,000
   * - Standard cells, area
     - 107,793, 14,982.1 um2
     - 96,556, 14,233.9 um2
     - at most 14,400 um2

Every target that a routed database can show is met here, before the ECO. Hold is not: two
endpoints miss at scan inputs or inputs, the worst at SS by 5.0 ps. The ECO's repair mended all but
one, ``scan_in[4]`` into ``u_out_fifo.count_q[5]$_SDFF_PP0_/SI``, which is fed straight from its
port and which repair would not buffer (RSZ-0064). Its register stands 40 ps after the reference
register of the port budgets, which the margin at the tree stage covered with estimated parasitics
(+15.4 ps from inputs at FF) but not after routing. The ECO now puts a delay cell of its own ahead
of each endpoint that repair leaves, as the next section shows.

The skew is higher than run 23's, as at the tree stage (run 25): the tree builder's local trees
under the register-group gates still differ by up to about 105 ps.

Not run: the change list's route, the swaps, the final stage, sign-off and the workload power, so
the clock and standard-cell power, the flow's agreement with sign-off and the final slack are not
known.

The ECO with a delay cell for each endpoint that repair leaves (commit 1a1cf86, same routed
database):

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-0758] ECO: 1 delay cells ahead of endpoints that repair left.
   [INFO FLW-0759] ECO: 133 changes written, 32 nets to route again.
   [INFO FLW-0720] eco slow setup worst slack     13.0 ps  tns        0.0 ps
   [INFO FLW-0720] eco slow hold  worst slack     14.3 ps  tns        0.0 ps
   [INFO FLW-0720] eco fast hold  worst slack      3.2 ps  tns        0.0 ps

These figures carry estimated parasitics on the 32 changed nets. The list (18 new or resized cells,
one of them ``eco_hold_116675`` ahead of ``u_out_fifo.count_q[5]``) was not routed.
