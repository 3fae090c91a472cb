===================================
Run 16: scan chains by clock gate
===================================

Every routed pass so far carried about 14,000 hold buffers, 13% of the routed cells. Run 10 traced
them to the scan paths. The chains were stitched by location in horizontal stripes, so two
neighbours on a chain often hung on branches of the clock tree that part near the root. In shift
mode such a path sees up to 800 ps of clock that its ends do not share, and the 5% derate on it
is up to 80 ps at the slow corner, which only hold buffers repair.

``flow/scan.tcl`` now groups the flops by the clock gate that drives them. It traces each flop's
clock net back to the first clock gate (flops without one are grouped by their clock net), and the
gates in turn to their own gates, which gives the tree core clock, block or ingress gate, engine
gate and register-group gate. The groups under one gate stay together at every level. At each level
the child groups are taken in order around the scan ports, and the sequence is cut into eight
chains whose lengths differ by at most one. Inside a group, the flops follow the shortest of 48
serpentine orders, and short reversals of up to 20 flops take out crossings. The stitching stops
with an error if a flop is left out or listed twice (FLW 709) or a chain is empty (FLW 708). Both
were provoked once on purpose, with one flop's clock pin disconnected and with five flops left.

The run started from run 13's floorplan and stopped after the clock tree and its repair, on 4
threads in a folder of its own. The clock tree is the committed one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Chains by location (run 9)
     - Chains by gate (run 16)
   * - Neighbours on a chain under different gates
     - 9,701 of 14,410
     - 203
   * - of which part at the block gate or higher
     - 6,724
     - 179
   * - Chain wire after detailed placement (um)
     - 27,533
     - 54,849
   * - Farthest chain end from its port (um)
     - 150
     - 173
   * - Half-perimeter wire of the placed design (mm)
     - 538.8
     - 563.4
   * - Hold buffers after the tree and its repair
     - 14,381
     - 3,656
   * - Hold WNS after repair, SS / FF (ps)
     - -44.2 / -61.1
     - -6.1 / -18.9
   * - Setup WNS after repair, SS (ps)
     - +2.1
     - +1.0
   * - Standard cells and area after the tree
     - 108,803 / 15,053 um2
     - 98,060 / 14,271 um2

The hold buffers are counted as instances named ``hold*`` in the database, since the count that
repair_timing prints (RSZ-0032, 956 in this run) stays below what the database holds. Chains 3
and 4 carry 11 to 13 mm of wire each against 4.5 to 5 mm for the others, because they hold the
payload queue's 32 entries and the block gate's 267 ungrouped flops, which are spread over the die.
Nothing on the chain ends is critical, since ``scan_in`` and ``scan_out`` have budgets of
5,000 ps in the 10 ns shift cycle.

The scan shift check passed on the placed database (eight chains, no wrong bit), and failed as
expected with one flop moved between two chain lists (833 and 844 wrong bits). ``check_layout.py``
traced all 14,418 flops on the eight chains.

Not yet done: global route (the longer chain wire has not been judged for congestion), the split
of the remaining hold buffers between scan and functional paths, and the cause of the setup TNS of
-21.8 ns right after the tree (run 9: -3.8 ns), which repair brought to +1.0 ps.
