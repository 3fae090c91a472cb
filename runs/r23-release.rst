==========================================================
Run 23: ``make signoff`` and the release run, SIGNOFF PASS
==========================================================

Run 23 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads, from a clean clone of commit
001f69d with an empty build folder, followed on the same build by
``signoff run signoff/xdc.toml -j 8 --release`` and ``make handoff``. The clone stayed at
001f69d throughout; every stage ran in this build, and no stage came from another. The commits
after 001f69d change only documents and run records. The clone's parent folder gave sign-off the
locked limits, so the lock check ran (run 21's clone had read it as not applicable).

Its tree and global route are those of run 22's trial, since its placement database is
byte-for-byte run 21's and the flow repeats exactly on 8 threads.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Wall time
   * - Synthesis (started 11:04:28)
     - 11:09:19
     - 4 min 51 s
   * - Floorplan
     - 11:10:59
     - 1 min 40 s
   * - Placement
     - 11:22:04
     - 11 min 5 s
   * - Clock tree and its repair
     - 11:50:05
     - 28 min 1 s
   * - Global route (bounded hold repair: 12 endpoints, 7 buffers)
     - 12:02:23
     - 12 min 18 s
   * - Detailed route (40.8 GB peak)
     - 14:44:07
     - 2 h 41 min 44 s
   * - ECO analysis (empty change list)
     - 14:47:51
     - 3 min 44 s
   * - Threshold swaps (76)
     - 14:51:39
     - 3 min 48 s
   * - Fill, final report and GDS
     - 14:58:17
     - 6 min 38 s
   * - Sign-off (``--record``) and the project's own checks
     - 15:29:34
     - 31 min 17 s
   * - ``make signoff`` in all
     -
     - 4 h 25 min 6 s
   * - ``signoff run --release`` (started 15:34)
     - 16:03:56
     - 29 min 56 s
   * - ``make handoff`` (beside the release run, from the record run's parasitics)
     - 15:38:36
     - 4 min 3 s

Flow figures
============

.. code-block:: text

   [INFO FLW-0714] 45 leaf clock buffers moved onto the centroid of their loads.
   [INFO FLW-0720] cts slow setup worst slack      2.0 ps  tns        0.0 ps
   [INFO FLW-0720] cts fast hold  worst slack      5.3 ps  tns        0.0 ps
   [INFO FLW-0732] Global route: 12 endpoints within 5.0 ps of a hold miss, repairing hold.
   [INFO FLW-0720] grt slow setup worst slack     10.3 ps  tns        0.0 ps
   [INFO FLW-0720] grt fast hold  worst slack      5.4 ps  tns        0.0 ps
   [INFO FLW-0720] eco_start slow setup worst slack     -4.0 ps  tns      -10.5 ps
   [INFO FLW-0720] eco_start fast hold  worst slack      3.4 ps  tns        0.0 ps
   [INFO FLW-0750] Before the ECO, slow corner: port registers up to -42.5 ps from the mean (g_engine\[1\].u_engine.mid_high_q\[4\]\[11\]$_DFFE_PP_), 0 over 50 ps.
   [INFO FLW-0756] ECO: 0 new or resized cells.
   [INFO FLW-0765] Swap ECO: 37 cells to a faster threshold, 36 to a slower one.
   [INFO FLW-0720] final slow setup worst slack      7.7 ps  tns        0.0 ps
   [INFO FLW-0720] final fast hold  worst slack     -1.8 ps  tns       -2.9 ps
   [INFO FLW-0721] final standard cells 107793, area 14982.1 um2

The flow's final report, with its own extraction of one corner's rules at both corners, reads
-1.8 ps of hold at FF on two endpoints; sign-off, with its extraction of each corner, reads
+8.6 ps. Sign-off decides. Routing needed no second detailed route: the ECO's change list was
empty, and the threshold swaps made 76 changes (3 drivers to SLVT, 37 cells faster, 36 slower).

Sign-off
========

.. code-block:: text

   SIGNOFF PASS xdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The release run on the same build, with the runs/signoff.csv that the record run had just
written:

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 712 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS xdc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Sign-off's clocks check reads the worst clock-pin slew at TT as 41.836 ps, with no pin over 60 ps,
and the worst port register 42.5 ps from the mean at SS.

Every project check passed beside it: layout checks, four-state reset (259 cycles to ready), scan
shift (8 chains of 1,802 or 1,803 flops), cell shares, workload power, idle SRAM enables and the
IR map.

Run 21 against run 23
=====================

Clock figures are from ``scripts/clock_tree.sh`` on the final database with sign-off's
parasitics of run 23; slack is sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 23
   * - Mean insertion delay, SS / TT / FF (ps)
     - 674.0 / 498.1 / 399.1
     - 675.8 / 500.2 / 401.0
   * - Skew, SS / TT / FF (ps)
     - 144.6 / 107.5 / 87.6
     - 142.5 / 108.4 / 99.1
   * - Worst clock-pin slew, SS / TT / FF (ps)
     - 66.4 / 62.5 / 62.1
     - 50.3 / 41.8 / 38.6
   * - Worst port register from the mean, SS / TT / FF (ps)
     - 45.4 / 33.4 / 26.8
     - 42.5 / 30.7 / 24.0 (0 of 486 over 50)
   * - Hold buffers (by instance name)
     - 13,473
     - 13,324
   * - Standard cells, area
     - 107,936, 14,993 um2
     - 107,793, 14,982 um2
   * - Clock tree power at full load (sign-off)
     - 7.88 mW
     - 7.89 mW
   * - Setup WNS func, SS / TT / FF (ps)
     - +8.4 / +157.3 / +224.6
     - +7.7 / +165.9 / +224.4
   * - Setup WNS shift, SS / TT / FF (ps)
     - +4,476 / +4,629 / +4,714
     - +4,460 / +4,613 / +4,703
   * - Hold WNS func, SS / TT / FF (ps)
     - +28.2 / +19.4 / +8.8
     - +30.7 / +17.8 / +8.6
   * - Hold WNS shift, SS / TT / FF (ps)
     - +28.2 / +19.4 / +8.8
     - +30.7 / +17.8 / +8.6
   * - ECO
     - empty change list (5 min 5 s), 135 threshold swaps (4 min 31 s)
     - empty change list (3 min 44 s), 76 threshold swaps (3 min 48 s)
   * - Detailed route
     - 2 h 57 min 7 s
     - 2 h 41 min 44 s
   * - Wall time of ``make signoff``
     - 5 h 7 min of stages (two later commits)
     - 4 h 25 min 6 s (one commit)

The worst clock pin at TT is now ``u_payload_queue.pq_afull``, at 41.8 ps; the 12 registers of run
21's slow leaf read 14.3 to 14.7 ps. The workload power of the project's check is 0.43, 10.36 and
37.19 mW at idle, quarter and full load (1.1% and 27.9%), and the IR map reads 1.17% on VDD and
1.13% on VSS. Sign-off's ir check reads 1.81% on VDD and 1.68% on VSS, at 103.6 mW of full-load power of which 66.4 mW are SRAMs. These rest on the SRAM estimates. SLVT cells are 0.65% of the standard
cells, and 99.97% of the flops (14,413 of 14,418) sit behind a clock gate.

At the picture's 0.5 um a pixel, run 23's layout draws the same image as run 21's: the 45 moved
leaf buffers and the few new hold buffers are clock and repair cells, drawn light grey among
others, and move no unit's cells.

.. image:: r23-final.png

.. image:: r23-ir-map.png

Hand-off views
==============

``make handoff`` wrote, in ``build/handoff``: ``xdc.gds``, ``xdc.odb``, ``xdc.lef``,
``xdc_slow.lib``, ``xdc_typical.lib``, ``xdc_fast.lib`` (each in an openroad session with only its
corner's libraries; ``out_valid``'s first rise entry reads 944.6, 691.5 and 546.1 ps), ``xdc.v``,
``xdc_physical.v``, ``xdc_slow.spef``, ``xdc_typical.spef``, ``xdc_fast.spef`` and
``xdc_func.sdc``, ``xdc_shift.sdc``. The three SPEF files are equal, since one set of RC rules
serves every corner (sign-off's note). The views were taken from the record run's parasitics,
copied aside before the release run emptied sign-off's folder, on the same final database.

What is open
============

* The mean insertion delay, 675.8 ps at SS, misses the aim of about 450 ps.
* The hold buffers, 13,324, miss the aim of well under 5,000.
* A change list from the ECO still costs a full detailed route (about 2 h 40 min).
* The ECO's port-register trigger of 48 ps leaves 2 ps to sign-off's limit.
