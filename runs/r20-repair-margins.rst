=========================================
Run 20: repair margins at the tree stage
=========================================

Run 19's routed trial lost 18.3 ps of setup and up to 33 ps of hold between the flow's estimated
parasitics and extraction after detailed routing, and the ECO then needed a second detailed route
of 2 h 40 min. Run 20 was a ``make signoff`` from a clean checkout of commit 331ef14, with an empty
build folder on 8 threads, in which every repair kept 20 ps of setup and 25 ps of hold to spare
(``SETUP_SLACK_MARGIN`` and ``HOLD_SLACK_MARGIN``).

The tree stage met the setup margin easily (+20.4 ps at SS after 44 buffers and 72 resized cells),
but hold repair did not converge. Its one call had both margins, and it found 13,946 endpoints
under 25 ps against 1,717 under 10 ps in run 19. It then inserted 12,117 buffers and stopped with
the scan input of ``u_out_fifo.side_q[8][10]`` at -43.3 ps, which it had not improved after the
first 290 iterations:

.. code-block:: text

   [INFO RSZ-0046] Found 13946 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12117 hold buffers.
   [INFO FLW-0720] cts slow hold  worst slack    -42.9 ps  tns     -288.2 ps
   [INFO FLW-0720] cts fast hold  worst slack    -39.6 ps  tns    -2226.1 ps
   [INFO FLW-0721] cts standard cells 109605, area 15112.2 um2

Run 19 had mended the same endpoint with a margin of 10 ps. The run was stopped in global route,
31 minutes after the tree stage began, since its hold would only get worse after routing.

A trial of the tree stage on run 20's placement (4 threads) then repaired hold in a call of its
own without the setup margin, with 20 ps to spare. It stopped at the same endpoint at the same
-43.3 ps, so the setup margin was not the cause. Why the repair leaves that endpoint only with the
larger margin is not known.

Run 19c, the threshold swaps alone on run 19's routed trial, showed what the swaps reach (run 19
record): setup from -18.3 to +4.6 ps, hold from -23.4 to -10.2 ps, with six misses left on input
ports and two on scan inputs that the neighbouring flop drives directly.

Fix
===

The tree stage now repairs setup with 10 ps to spare, then hold with 10 ps (as in run 19), then
hold again with 20 ps, and in that last call the input ports carry a further 20 ps
(``flow/cts.tcl``, ``constraints/flow.sdc``). The ECO moves the tree only for a port register
beyond 45 ps (42.6 ps after routing in run 19). Run 21 is the ``make signoff`` of that flow.
