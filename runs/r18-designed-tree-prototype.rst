=========================================
Run 18: a clock tree designed by level
=========================================

Run 17 showed that the tree builder pads every route to the engines' route, which has four
levels of its own tree, and that its options alone move the mean by no more than 10%. Run 18
prototyped a tree in which the upper levels are built by script and the builder makes only the
local trees under each gate. Like run 17, the trials ran in memory on run 13's placement with
estimated parasitics, without legalization or repair, in a scratch script that is not in the
repository.

The best trial (t9) is built as follows:

- The clock mux and the block gate (ICGx5) are fixed beside the ``clk`` pin, and the mux drives a
  BUFx12 right beside it. At the centroid of its sinks, the block gate cost about 40 ps more,
  because the sinks on the left arm of the L were reached out and back.
- The block gate drives one BUFx24, which feeds four chains of BUFx24 (one every 100 um) to the
  centres of four groups of taps. From each of these nodes a chain of BUFx24 (one every 60 um)
  runs to each of 12 taps, placed at the centres of the block clock's sinks.
- Each sink of the block clock moves to its nearest tap, and the engine gates (ICGx5) to the
  nodes, one level higher. Register-group gates are ICGx5.
- ``clock_tree_synthesis -clk_nets`` builds the local trees of the taps, the 195 register-group
  gates, the six engine gates and the ingress gate. Single-load root buffers on the tap nets and
  branch buffers that drive one or two buffers are then removed.
- Balancing, in order: delay buffers ahead of early taps up to the latest tap, the SRAM feeds as
  the flow builds them, the engine gates, the ingress gate and the five ungated flops delayed to
  the mean, the flow's slew ladder, and delay buffers ahead of early port registers.

.. list-table:: Estimated parasitics
   :header-rows: 1

   * - Tree
     - Mean at SS (ps)
     - Skew at SS
     - Port registers over 50 ps, SS
     - Mean at TT / FF
     - Worst register or SRAM clock-pin slew, SS
   * - Flow's settings
     - 714.3
     - 345.0
     - 193
     - n/a
     - 449.6 (SRAM, scratch feed)
   * - Run 17, trial B
     - 640.7
     - 331.4
     - 196
     - n/a
     - 434.2 (SRAM, scratch feed)
   * - Run 18, t9
     - 521.7
     - 223.3
     - 0 (worst +47.0)
     - 401.1 / 331.9
     - 42.0

Along the deepest route the block gate is reached in 72 ps, the engine gates 214 ps later, the
register-group gates 116 ps after those and the flops 123 ps after those. The tree holds 1,683
buffers against 2,350 with the flow's settings, but 98 delay buffers hang ahead of the five
ungated flops (20 to 24 each) and the ingress gate.

The aim of about 450 ps is missed. The taps that lie farthest from the pin, in the lower arm about
270 um away, arrive 167 ps after the nearest, and balancing lifts the mean to them. About 250 ps of
the route are fixed stages: the pin's drive, the mux, the first buffer, the block gate, the root,
the leaf, the register-group gate and two or three stages under it. With the pin on the left
edge, the floor of this topology is about 480 to 500 ps at SS.

Not yet sound, and needed before the flow can use it:

- Slew inside the trunk reaches 132 ps at SS at the loads of one node buffer, whose net fans out to
  tap chains up to 60 um away, engine gates and SRAM chains. A buffer beside each node, fewer
  loads a node or an H-tree would cure it.
- Nothing is legal yet. Four SRAM feed buffers and one node buffer sit on macros, and eight feed
  buffers in the notch. The trunk must be placed on legal sites, and balancing must follow the
  legalization.
- The ungated flops hang on long chains of their own, which are long unshared paths for the
  derate. A core-clock branch built with the stage count of the block route would be better.
- Hold repair was not run, so its cost in buffers is unknown, and the port-register margin at
  SS is 3 ps.
- The ECO's clock part searches delay chains by the builder's names, which a designed tree
  changes.
