=====================================================
Run 22: leaf clock buffers at their loads (trial)
=====================================================

Run 22 tries the fix for run 21's one sign-off miss, the clock-pin slew at TT (62.5 ps against
60 ps on the 12 loads of ``clknet_4_7__leaf__088301_``). It ran the tree stage and global route
on run 21's placement in a copy of the repository (8 threads), and it was judged at those two
stages. A ``make signoff`` from a clean checkout of commit 22008fa started beside it was stopped
in its tree stage once the trial's global route had shown a hold miss (see below); its placement
database was identical to run 21's, so the flow repeats exactly up to the tree stage.

Cause
=====

The tree builder leaves a leaf buffer where its branch of the tree ends. On run 21's database
the slow leaf's buffer stood 38.8 um (Manhattan) from the centroid of its 12 registers, and its
routed wire of 71.2 um ran on M2, M3 and M4 (13.4, 35.1 and 22.7 um), where the tree stage
estimates every clock wire at M5's resistance. With run 21's extraction a TT session of the
project reads 62.5 ps at ``u_context.start_3_q[49]``, the same as sign-off, and with the placement
estimate 42.1 ps. The threshold 50 ps of the tree stage's upsizing passes was therefore never
reached. Of run 21's 602 leaf nets, 45 had their buffer more than 10 um from their loads'
centroid, 16 more than 20 um and 2 more than 30 um. Only the worst had pins over 50 ps after
routing.

Change
======

Right after the tree is built, ``flow/cts.tcl`` moves every leaf buffer (one that drives no
buffer or inverter) that stands more than 10 um from the centroid of its loads onto it, and the
legalisation that follows places it (commit 22008fa).

Tree stage
==========

.. code-block:: text

   [INFO FLW-0714] 45 leaf clock buffers moved onto the centroid of their loads.
   [INFO FLW-0750] Built tree, slow corner: port registers up to 92.0 ps from the mean (reset_stage1_q$_DFF_P_), 54 over 50 ps.
   [INFO FLW-0750] Clock balance pass 3, slow corner: port registers up to 29.3 ps from the mean (u_collect.ks_q\[0\]\[137\]$_DFFE_PP_), 0 over 50 ps.
   [INFO FLW-0750] Clock balance pass 3, fast corner: port registers up to 21.0 ps from the mean (u_out_fifo.count_q\[5\]$_SDFF_PP0_), 0 over 50 ps.
   [INFO FLW-0720] cts slow setup worst slack      2.0 ps  tns        0.0 ps
   [INFO FLW-0720] cts slow hold  worst slack     30.5 ps  tns        0.0 ps
   [INFO FLW-0720] cts fast hold  worst slack      5.3 ps  tns        0.0 ps
   [INFO FLW-0721] cts standard cells 107730, area 14974.8 um2

After the move no leaf buffer stands more than 10 um from its loads' centroid, and the slow leaf's
buffer stands on it, 8.5 um from its farthest load. The port registers came out as in run 21
(29.3 ps against 29.8 ps at SS). The first hold repair call (10 ps margin) stopped on
``u_out_fifo.side_q[8][10]/SI`` at -17.9 ps with RSZ-0064, and its message counts 14 buffers
although the database gained about 3,660; the second call (20 ps) mended that input and added
9,655. The database holds 13,317 hold buffers by instance name (run 21: 13,473).

Global route
============

Global route without hold repair, as in run 21 (12 min 43 s, no overflow):

.. code-block:: text

   [INFO FLW-0720] grt slow setup worst slack     10.3 ps  tns        0.0 ps
   [INFO FLW-0720] grt slow hold  worst slack     29.5 ps  tns        0.0 ps
   [INFO FLW-0720] grt fast hold  worst slack    -11.0 ps  tns      -11.0 ps

The miss is ``u_coalesce.entry_data_q[0][122]`` to ``u_align.a_data[6]/SI`` at FF. The capture
register's leaf buffer ``clkbuf_leaf_23__088292_`` was one of those moved, and its input, a longer
wire from a BUFx24 with 15 loads, now takes 73.5 ps with global route's parasitics. In run 21 the
worst hold slack at FF fell by 3.3 ps from global route to the routed database, so this miss
would reach the ECO's trigger of -10 ps and call for a second detailed route of about three hours.

Global route therefore repairs hold too, with 5 ps to spare, but only when at most 100 endpoints
lie within that margin (commit 001f69d, ``flow/groute_repair.tcl``); more are left to the ECO, since
in run 19 a hold repair at global route with overflow slowed to one buffer every two minutes. On
the same tree (13 min 30 s, no overflow):

.. code-block:: text

   [INFO FLW-0732] Global route: 12 endpoints within 5.0 ps of a hold miss, repairing hold.
   [INFO RSZ-0046] Found 6 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   [INFO FLW-0720] grt slow setup worst slack     10.3 ps  tns        0.0 ps
   [INFO FLW-0720] grt slow hold  worst slack     29.5 ps  tns        0.0 ps
   [INFO FLW-0720] grt fast hold  worst slack      5.4 ps  tns        0.0 ps

Run 21's global route read setup +10.1 ps and hold +5.1 ps at FF. The trial was not routed in
detail; the clean run of commit 001f69d (run 23) routes the same tree and judges the slew.
