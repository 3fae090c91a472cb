============
Run table
============

Each run that decided something has its own record in this folder. Slack is in ps at the slow
corner (hold also at the fast corner), area is standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - 1552a84
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - saturation 34.1 to 52.3 Gb/s (r01-saturation.rst)
   * - 2
     - 4a1229a
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - latency 31 to 30 cycles (r02-latency.rst)
   * - 3
     - 94e30cd
     - detailed placement
     - -18.4
     - -18.4
     - +10.2 (SS)
     - n/a
     - n/a
     - 13,129
     - out_valid from a flop (r03-first-placement.rst)
   * - 4
     - b277318
     - detailed placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grid in the notch (r04-notch-grid.rst)
   * - 5
     - 0ae58e6
     - detailed placement
     - +8.2
     - 0
     - +9.9 (SS), -11.9 (FF)
     - n/a
     - n/a
     - 13,395
     - trial placement (r05-trial-place.rst)
   * - 6
     - 1552a84
     - RTL coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - three survivors (r06-mutants.rst)
   * - 7
     - 0ae58e6 with the first cts.tcl
     - global route
     - -63.6
     - -7,290
     - -73.0 (SS), -87.0 (FF)
     - 0
     - n/a
     - 15,342
     - clock tree and global route (r07-clock-tree-and-global-route.rst)
   * - 8
     - b69be3b
     - trial placement, power
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,395
     - workload power and a reset fault in the dispatcher (r08-workload-power.rst)
   * - 9
     - f2d51c0
     - detailed route, stopped (DRT-0206)
     - +0.2 (global route)
     - 0
     - +11.7 (SS), +7.8 (FF)
     - 0
     - 30 at the notch's left-edge pins, 4 nets open
     - 15,149
     - first pass to detailed routing (r09-first-route.rst)
   * - 10
     - f2d51c0 with a balance step in cts.tcl
     - clock tree
     - +1.0
     - 0
     - -7.4 (SS), -24.9 (FF)
     - n/a
     - n/a
     - 15,075
     - clock balance to the unchained registers (r10-clock-balance.rst)
   * - 11
     - f2d51c0 with a balance step in cts.tcl
     - clock tree
     - +1.0
     - 0
     - -25.3 (SS), -23.6 (FF)
     - n/a
     - n/a
     - 15,093
     - clock balance to all registers (r10-clock-balance.rst)
   * - 12
     - f2d51c0 with a balance step in cts.tcl
     - clock tree (global route stopped)
     - +1.0
     - 0
     - -25.3 (SS), -23.6 (FF)
     - n/a
     - n/a
     - 15,090
     - port step after the other clock changes (r10-clock-balance.rst)
   * - 13
     - b7a7036
     - final database and GDS (detailed route of run 9's global route)
     - -6.9
     - -28.5
     - +13.5 (SS), -4.4 (FF)
     - 0
     - 0 (router), 0 antenna
     - 15,149
     - strap cut at the notch's left-edge pins (r09-first-route.rst); whole sign-off run (r14-eco.rst)
   * - 14
     - a86e10a
     - ECO on run 13's routed database, detailed route again, threshold swaps, GDS, whole sign-off
     - +7.3
     - 0
     - +8.0 (SS), +7.1 (FF)
     - 0
     - 0 (router), 0 (sign-off's deck)
     - 15,215
     - clock taps for port registers, hold and slew (r14-eco.rst)
   * - 15
     - df5cd8b, ea8f2d6
     - ECO on run 13's routed database in two sessions; detailed route stopped twice (DRT-1231),
       third attempt with every wire taken out routed; whole sign-off run
     - +9.6 (sign-off)
     - 0
     - +9.6 (SS), +4.9 (FF)
     - n/a
     - 0 (router), 0 (sign-off's deck)
     - 15,216
     - SIGNOFF PASS, nothing pending; change list and incremental route (r15-eco-split.rst)
   * - 16
     - e97736f
     - clock tree and its repair, 4 threads
     - +1.0
     - 0
     - -6.1 (SS), -18.9 (FF)
     - n/a
     - n/a
     - 14,271
     - scan chains by clock gate, 3,656 hold buffers (r16-chains-by-gate.rst)
   * - 17
     - e97736f with scratch trials
     - clock tree, in memory, no repair
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - insertion delay by level, builder options 714 to 641 ps at SS (r17-clock-tree-levels.rst)
   * - 18
     - e97736f with scratch trials
     - clock tree, in memory, no repair
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tree designed by level, 522 ps at SS, all port registers within 50 ps (r18-designed-tree-prototype.rst)
   * - 19
     - 04a64b9
     - ``make signoff`` from a clean checkout; stopped in global route, where hold repair had
       slowed to one buffer every two minutes
     - +0.7 (tree stage)
     - 0
     - +15.8 (SS), +7.2 (FF), tree stage
     - n/a
     - n/a
     - 14,267 (tree stage)
     - port registers balanced at the tree stage, 0 over 50 ps (r19-clean-signoff-attempt.rst)
   * - 19b
     - b143768
     - run 19's tree stage, global route with setup repair only (4 threads), detailed route
       (8 threads, 2 h 42 min, 40.1 GB), ECO analysis
     - -18.3 (routed, extracted)
     - -196.8
     - -23.4 (SS), -19.0 (FF), routed
     - 0
     - 0 (router)
     - 14,275 (global route)
     - port registers within 43 ps after routing; hold and setup beyond the swaps, ECO of 331
       cells (269 hold buffers) and 636 nets to route again, not routed (r19-clean-signoff-attempt.rst)
   * - 19c
     - b143768 (``flow/eco_swap.tcl`` unchanged since a86e10a)
     - threshold swaps alone on run 19b's routed database, timed in a fresh session
     - +4.6 (routed, extracted)
     - 0.0
     - -7.9 (SS), -10.2 (FF), routed
     - n/a
     - n/a
     - 14,275 (swaps keep area)
     - 662 swaps; eight hold misses left, six from input ports and two on scan inputs with no
       cell on the path (r19-clean-signoff-attempt.rst)
   * - 20
     - 331ef14
     - ``make signoff`` from a clean checkout, stopped in global route
     - +20.4 (tree stage)
     - 0.0
     - -42.9 (SS), -39.6 (FF), tree stage
     - n/a
     - n/a
     - 15,112 (tree stage)
     - one repair call with 20 ps of setup and 25 ps of hold margin: 12,117 hold buffers, a scan
       input left at -43.3 ps (r20-repair-margins.rst)
   * - 21
     - ea3c1d9, cd97da1 from the tree stage, 1d2f539 from the ECO
     - ``make signoff`` from a clean checkout (8 threads): detailed route 2 h 57 min, ECO change
       list empty, threshold swaps, sign-off
     - +8.4 (final report); sign-off's slack check passes
     - 0.0
     - +26.4 (SS), +1.3 (FF), final report
     - 0
     - 0 (router), sign-off's drc passes
     - 14,993
     - SIGNOFF FAIL on clock-pin slew at TT alone (62.5 ps against 60 ps, 12 pins); port
       registers within 45.4 ps; 13,473 hold buffers (r21-make-signoff.rst)
   * - 21b
     - f1c0f68
     - run 21's final database with the slow leaf buffer swapped to SLVT, clock figures only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,993
     - clock-pin slew at TT 61.1 ps against 62.5 ps, still over 60 ps; the wire sets the slew
       (r21-make-signoff.rst)
   * - 22
     - 22008fa (tree stage), 001f69d (global route)
     - tree stage and global route on run 21's placement (trial); a clean ``make signoff`` of
       22008fa stopped in its tree stage
     - +2.0 (tree stage), +10.3 (global route)
     - 0.0
     - +30.5 (SS), +5.3 (FF), tree stage; -11.0 (FF) at global route without hold repair, +5.4
       with the bounded repair
     - 0
     - n/a
     - 14,975 (tree stage)
     - 45 leaf clock buffers moved onto their loads' centroid; the slow leaf's farthest load
       8.5 um away (39 um before); 13,317 hold buffers, 7 more at global route
       (r22-leaf-buffers.rst)
   * - 23
     - 001f69d
     - ``make signoff`` from a clean checkout (8 threads, 4 h 25 min), then ``signoff run
       --release`` (29 min 56 s) and ``make handoff`` on the same build: detailed route 2 h 41 min,
       ECO change list empty, 76 threshold swaps
     - +7.7 (sign-off, func SS)
     - 0.0
     - +30.7 (SS), +8.6 (FF), sign-off, both modes
     - 0
     - 0 (router), sign-off's drc passes
     - 14,982
     - SIGNOFF PASS under ``--record`` and under ``--release``; clock-pin slew 41.8 ps at TT; port
       registers within 42.5 ps; 13,324 hold buffers (r23-release.rst)
   * - 23b
     - 4c29c2a
     - run 23's final database timed again by the flow's session with the tree stage's input
       margin taken out of its SDC, and at TT alone
     - +7.7
     - 0.0
     - +30.7 (SS), +8.6 (FF), flow, as sign-off
     - n/a
     - n/a
     - 14,982
     - the flow's -1.8 ps at FF came from a -20 ps minimum input delay that OpenSTA kept in the
       SDC of every stage after the tree; flow and sign-off now within 2.9 ps at every corner
       (r23b-correlation.rst)
   * - 24
     - 69c5077 to edf2662
     - ECO on run 23's routed database with the new triggers: 64 changed cells, 148 nets to route
       again; open nets routed in groups in cut-down copies, five of six groups routed
     - -4.0 before, +2.3 after the changes (estimated on the changed nets)
     - -10.5 before, 0.0 after
     - +3.4 before, +3.1 after (FF, estimated)
     - n/a
     - 2 new markers at the merge (a short on M2); flow stopped
     - 14,986 (after the changes)
     - the ECO's extraction equals sign-off's on every net; groups of 2 to 4 open nets routed in 1
       to 23 min below 8.2 GB, the largest (134 open, 18,255 kept nets) passed 20 GB; the grouped
       route stays out of the flow (r24-incremental-eco.rst)
   * - 25
     - 358eed5
     - tree stage and global route on run 23's placement, designed tree, four versions (a to d)
     - +9.6 (tree stage), +10.4 (global route), version d
     - 0.0
     - +5.8 (SS), +5.0 (FF) at global route, version d
     - 0 (d); b and c did not end
     - n/a
     - 14,205 (global route, d)
     - mean insertion 481.4 / 499.9 ps at SS (tree stage / global route, estimated) against
       706.1 / 730.2 for run 23; skew 174.1 / 186.2 ps; port registers within 24.8 ps; 4,044 +
       34 hold buffers (BUFx2, one 10 ps call); clock-pin slew 52.5 ps at SS (r25-designed-tree.rst)
   * - 26
     - f80fa47
     - threshold swaps and final report again on run 23's routed database, with the tree
       stage's input margin taken out of the SDC
     - +7.7
     - 0.0
     - +29.8 (SS), +8.6 (FF) after the swaps; +30.7, +8.6 in the final report
     - n/a
     - n/a
     - 14,982
     - the swaps' -6,754.1 ps was a stale worst slack (required time 0 at scan-enable pins); the
       timer is updated after each round, and a fresh session agrees within 0.05 ps
       (r26-threshold-swaps.rst)
   * - 27
     - f00c7c2 (trial branch: one 10 ps hold call with the delay cells freed)
     - tree stage and global route on run 23's placement; global route's bounded hold repair
       stopped after 70 minutes
     - +4.6 (tree stage), +10.5 (global route)
     - 0.0
     - +13.6 (SS), +9.6 (FF), tree stage; -5.8 (FF) at global route
     - 0
     - n/a
     - 14,173 (tree stage)
     - 1,658 ``HB4xp67`` hold buffers, 334 on scan paths, against 13,317 ``BUFx2``; hold drift
       of run 23 by endpoint class (r27-hold-cells.rst)
   * - 28
     - dcc4ee0
     - tree stage and global route on run 23's placement: designed tree and one 10 ps hold call
       with the kit's delay cells
     - -7.8 (tree stage), +10.9 (global route)
     - 0.0
     - +5.4 (SS), +5.3 (FF) at global route
     - 0
     - n/a
     - 14,094 (global route)
     - mean insertion 481.4 ps at SS (tree stage, estimated); 1,826 + 16 hold buffers, 268 on scan
       paths (r28-combined-tree-stage.rst)
   * - 29
     - 5b2fea9, with 15 and 20 ps in ``flow/cts.mk``
     - tree stage of run 28 on run 23's placement with hold margins of 15 and 20 ps, and global
       route of the 15 ps version
     - -2.0 (15 ps), -1.4 (20 ps), tree stage; +10.1 at global route (15 ps)
     - 0.0 at global route
     - +14.8 (15 ps), -16.5 (20 ps) at FF, tree stage; +6.6 at global route (15 ps)
     - 0
     - n/a
     - 14,229 (15 ps), 14,944 (20 ps), tree stage; 14,234 at global route (15 ps)
     - 3,216 hold buffers (1,522 scan) at 15 ps, 10,222 (8,381 scan) at 20 ps; the flow takes
       15 ps (r29-hold-margin.rst)
   * - 30
     - 5b2fea9 with 15 ps in ``flow/cts.mk`` (run 29's database), ECO analysis of 9bb9df4
     - detailed route of run 29 on 12 threads (22 min 32 s, 19.1 GB), fill, and the ECO's analysis;
       change list not routed
     - 0.0 (extracted, before the ECO)
     - 0.0
     - -5.0 (SS), -4.7 (FF) before the ECO, at two scan or input endpoints
     - 0
     - 0 (router)
     - 14,234
     - mean insertion 470.0 ps at SS with extraction, skew 188.6 ps, clock-pin slew 44.6 ps at TT,
       port registers within 25.4 ps, 3,216 hold buffers; the ECO's repair left ``scan_in[4]`` at
       -5.0 ps (r30-trial-route.rst, r30-route.png)
   * - 31
     - 3593772 (clean clone, empty build, 8 threads)
     - ``make signoff SIGNOFF_ARGS=--record``: full flow, ECO routed from the guides, sign-off
     - +7.9
     - 0.0
     - +10.2 (SS), +8.1 (FF)
     - 0
     - 0
     - 14,235
     - SIGNOFF FAIL on a stale pending row; flow-timing failed, the stock final report counting
       from the tree stage's reference register; every release 1.1 target met
       (r31-make-signoff.rst)
   * - 32
     - 01d3c2d (``make eco`` on run 30's routed database, 6 threads)
     - ECO change list of run 30 played and routed with every other wire kept, then the threshold
       swaps
     - +13.0
     - 0.0
     - +14.3 (SS), +3.2 (FF) routed, +8.1 (FF) after the swaps
     - n/a
     - 0 (router)
     - 14,235
     - first try stopped on DRT-1231 at an untouched pin, the retry without that net's wire routed
       in 22 min 38 s; 20 of 97,799 routed nets changed (r32-eco-route.rst)
   * - 33
     - 01d3c2d to the route, 3955633 from the ECO (clean clone, empty build, 8 threads)
     - ``make signoff SIGNOFF_ARGS=--record``, ``signoff run --release`` and ``make handoff``:
       release 1.1
     - +13.0
     - 0.0
     - +10.6 (SS), +8.1 (FF)
     - 0
     - 0
     - 14,235
     - SIGNOFF PASS with every own check and release 1.1 target; ECO in two routed rounds with
       every untouched wire kept (r33-release.rst, r33-final.png, r33-tree.png)
   * - 34
     - c13e1fc (a session on run 33's global placement, 4 threads)
     - spare groups made by ``flow/spares.tcl`` and detailed placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 245.4 spare
     - 110 groups (100 grid, 10 channel, 0 reach), 2,530 cells, worst reach 20.0 um; two faults
       of the script found and mended (r34-spare-placement.rst, r34-spares.png)
   * - 35
     - 61f95ee to the final stage, sign-off at a9aabac (clean clone, empty build, 8 threads)
     - ``make signoff SIGNOFF_ARGS=--record``, ``signoff run --release`` and ``make handoff``:
       release 1.2 with spare cells
     - +4.9
     - 0.0
     - +12.2 (SS), +8.2 (FF)
     - 0
     - 0
     - 14,241 + 245 spare
     - SIGNOFF PASS with every own check and release 1.2 target, release run SIGNOFF PASS; 110
       spare groups, 1.69%, reach 20.25 um; one ECO round, 26 nets, 15 min 37 s of route
       (r35-release.rst, r35-final.png, r35-spares.png)
   * - 36
     - 9b02efd (clean clone, empty build, 8 threads)
     - ``make final``: the release 1.2 base rebuilt for the release 1.3 change
     - +4.9
     - 0.0
     - +12.2 (SS), +8.2 (FF)
     - 0
     - 0
     - 14,241 + 245 spare
     - base checksums equal to release 1.2's record (netlist ba659c1a, DEF 86039f6a) in 1 h 52 min;
       taps, spares and slack of the REVISION change (r36-revision-taps.rst). Its sign-off was cut
       short when the machine was replaced, and the change was set aside for the reset mend
   * - 37
     - inputs of efa24a9 from the floorplan, synthesis from 99ad6ea's RTL (clean clone, empty
       build, 8 threads); two earlier starts stopped in detailed route
     - ``make signoff SIGNOFF_ARGS=--record`` and ``signoff run --release``: the reset mend on a
       new layout
     - +7.6
     - 0.0
     - +17.5 (SS), +8.2 (FF)
     - 0
     - 0
     - 14,180 + 245 spare
     - SIGNOFF FAIL on clocks only (clock-pin slew 67.3 ps at TT against 60 ps at 2 pins of one
       engine 2 leaf net), every own check passed; in_data pins moved onto their tracks after
       DRT-0206 stopped two routes; ECO in two routed rounds (r37-reset-layout.rst,
       r37-final.png, r37-spares.png)
   * - 38
     - b3031d3 for the ECO and later stages, run 37's build up to detailed route (clean clone,
       8 threads); sign-off at 8e6f49c
     - ``make final``, ``make signoff SIGNOFF_ARGS=--record``, ``signoff run --release`` and
       ``make handoff``: the ECO splits clock nets whose loads see more than 60 ps at SS
     - +7.6
     - 0.0
     - +17.5 (SS), +8.1 (FF)
     - 0
     - 0
     - 14,181 + 245 spare
     - SIGNOFF PASS with every own check, release run SIGNOFF PASS (record 23 of 23), hand-off
       written; three clock nets split, clock-pin slew 46.8 ps at TT; ECO in two routed rounds,
       1 h 15 min to the GDS (r38-clock-split.rst, r38-final.png, r38-spares.png)
