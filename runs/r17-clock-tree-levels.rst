=====================================
Run 17: where the insertion delay goes
=====================================

``scripts/clock_tree.sh`` measures the tree one corner at a time: insertion delay at the register
and SRAM clock pins, global skew, the worst clock-pin slew, the port registers against the mean
arrival, and at SS the latency of each gate level. On run 14's final database with sign-off's
SPEF it gives sign-off's own port-skew figures (2 of 487 over 50 ps at SS, worst -83.7 ps).

.. list-table:: Run 14, final database, sign-off's extracted parasitics
   :header-rows: 1

   * - Corner
     - Mean (ps)
     - Minimum
     - Maximum
     - Skew
     - Worst clock-pin slew
     - Port registers over 50 ps
   * - SS
     - 680.9
     - 588.0
     - 748.9
     - 160.9
     - 46.1
     - 2 of 487 (-83.7)
   * - TT
     - 503.8
     - 432.8
     - 553.7
     - 121.0
     - 40.2
     - 2 of 487 (-61.7)
   * - FF
     - 404.1
     - 345.6
     - 443.5
     - 98.0
     - 37.5
     - 0 of 487 (-48.8)

Right after the tree (run 9's ``cts.odb``, estimated parasitics) the mean is 711 ps at SS, and 194
port registers are over 50 ps: all 188 ingress registers at +53 to +80 ps, ``skid_valid_q`` at
+94.7 ps, ``reset_stage1_q`` at +87.3 ps and three early heads of scan chains. The levels at SS:

.. list-table::
   :header-rows: 1

   * - Level
     - Latency, mean (ps)
     - Buffer stages
   * - Clock pin to block gate (port net, mux, trunk)
     - 223.6
     - 4
   * - Block gate to engine gates
     - 231.3
     - 5
   * - Engine gates to register-group gates
     - 100.8
     - 2
   * - Register-group gates to flops
     - 120.3
     - 2
   * - Block gate to the other register-group gates
     - 412.4
     - 12
   * - Clock pin to the five ungated flops
     - 795.1
     - 29

The deepest route is the engines' (224 + 231 + 100 + 128 = 683 ps), and the tree builder pads every
other route to it with delay chains sized from its own estimate: 190 delay buffers in all, 24 of
them ahead of the ungated flops. Half of the mean is tree buffers (353 ps, 11.7 stages), a fifth
delay buffers (144 ps), 92 ps the port net and its wire to the mux, 71 ps the gates and 51 ps the
mux. The mux sits 150 um from the clock pin, where placement put it, and each gate drives a single
root buffer of its own subtree.

Two trials of the tree builder ran on run 13's placement in memory, without legalization or
repair (a scratch harness around ``clock_tree_synthesis``, with the flow's SRAM and SDC handling):

.. list-table::
   :header-rows: 1

   * - Trial
     - Mean at SS (ps)
     - Engine route (ps)
   * - Flow's settings (BUFx12 only)
     - 714.3
     - 683
   * - A: BUFx12, BUFx16f and BUFx24, BUFx24 root, gates clustered ten at a time within 40 um,
       a buffer every 60 um
     - 680.9
     - 664
   * - B: as A, with the mux fixed beside the clock pin and the engine and block gates at ICGx4,
       the register-group gates at ICGx2
     - 640.7
     - 623

Neither comes near the aim of about 450 ps. The builder's options move the mean by 5 to 10%,
because the levels stay as they are and the other routes are still padded to the deepest one.
Reaching the aim needs a tree designed by level: a trunk from the pin to the block gate, the
engine gates, the ingress gate, the ungated flops and the SRAMs tapped on it at the depth that
their own subtrees need (as the SRAMs already are), and short local trees under each gate. That
design is the next step; the flow's tree stays as it was for the runs that follow.
