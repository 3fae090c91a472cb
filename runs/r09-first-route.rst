=========================================
Run 9: the first pass to detailed routing
=========================================

Run 9 is the committed flow of f2d51c0 from synthesis through detailed routing, on 8 threads, with
the dispatcher fix of run 8 in the RTL. Synthesis to placement took 14 minutes, the clock tree
with its repair 19 minutes and global route 24 minutes. Detailed routing ran for 2 h 52 min and
stopped with an error, so there is no routed database, GDS or whole sign-off run from this pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (WNS / TNS, ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Cells
     - Area um2
   * - Clock tree built, before repair
     - -250.6 / -3,768
     - -145.3
     - -98.1
     - 94,397
     - 14,002
   * - After repair
     - +2.1 / 0
     - -44.2
     - -61.1
     - 108,803
     - 15,053
   * - Global route, after its repair
     - +0.2 / 0
     - +11.7
     - +7.8
     - 110,071
     - 15,149

Global route had no overflow (M2 36.5%, M3 34.8%, M4 22.6%, M5 8.8%, M6 12.8%). Hold repair added
12,868 buffers after the tree and 1,236 at global route (repair's own counts; run 16 counted
14,381 hold buffers by instance name in this database). The worst clock-pin slew at the registers
is 58.4 ps at SS, and the mean clock arrival 807 ps at SS and 501 ps at FF (run 10 has the causes).
The global-route database is timing-clean with estimated parasitics. No supply pin is unconnected
at placement or global route (8,986 before ``flow/connect.tcl``).

Detailed routing converged in four iterations and then stalled::

    [INFO DRT-0199]   Number of violations = 31495.     iteration 0, 32 min
    [INFO DRT-0199]   Number of violations = 4228.      iteration 1, 42 min
    [INFO DRT-0199]   Number of violations = 2526.      iteration 2, 28 min
    [INFO DRT-0199]   Number of violations = 95.        iteration 3, 16 min
    [INFO DRT-0199]   Number of violations = 30.        iterations 6 to 16
    [ERROR DRT-0206] checkConnectivity error.

Every one of the last 30 violations is an M5 spacing error at a pin on the notch's left edge (the
ingress control and header pins, ``in_port``, ``in_keep``, ``in_key_index``, ``in_valid``,
``in_ready``, ``in_last``, ``in_lf``), 24 against the VSS net and 6 against the notch's M5
obstruction, and four of those nets (``in_port[12]``, ``in_port[13]``, ``in_key_index[1]``,
``in_keep[2]``) were left open. The pins are M4 bars from x = 139.128 to 139.32 um. The last VSS
strap on M5 covers x = 139.02 to 139.14 um, over the pins' inner end, and the notch's M5
obstruction starts at 139.32 um. No via to M5 fits in the 0.18 um between the two, and the router
kept trying there. Peak memory was 40.9 GB.

The fix is ``flow/notch_edge.tcl``, run before detailed routing. It cuts that strap and its 13
vias along the pins, 2 um beyond them at each end (y = 160.1 to 196.2 um). The strip is still fed by
the next M5 pair 2.7 um further in and by the M1 and M2 rails. Run 13 routes the global-route
database of run 9 again with it. The floorplan should keep the straps clear of the pins in the
first place, which needs a new floorplan and a full run.

Run 13 (commit b7a7036) repeats detailed routing from run 9's global route with the cut. It went
from 31,465 violations to 4,198, 2,498, 65, 7 and then 0 after its sixth iteration, with no antenna
violation, in 2 h 42 min (peak 40.0 GB). Fill, the final report and the GDS followed. With the
extracted parasitics of the final report (the flow's own figures, not sign-off's)::

    slow setup worst slack     -6.9 ps  tns      -28.5 ps
    slow hold  worst slack     13.5 ps  tns        0.0 ps
    fast setup worst slack    219.6 ps  tns        0.0 ps
    fast hold  worst slack     -4.4 ps  tns      -10.6 ps
    worst register clock pin slew 46.2 ps at reset_stage1_q$_DFF_P_/CLK
    standard cells 110071, area 15149.2 um2

The worst setup paths end in the engines' S-box stage registers and the coalescer's line entry, and
the worst hold path is the ingress skid register's data input from ``in_data``. The flow's own
static IR analysis in the final report reads 8.46% on VDD and 8.96% on VSS, with its default
activity and feed points, against 2.4%. It is not sign-off's figure, but it makes IR the largest
open risk.

Part of the sign-off then ran on the final database (``signoff run --only placement,macros,grid,
routing,antenna,slack,clocks,electrical``). Placement, macros, grid, routing (696 mm of wire, no open or short) and antenna pass. The rest:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run 13
   * - slack
     - setup func SS -6.9 ps (8 of 30,263 endpoints, TNS -28.5 ps); hold func FF -9.4 ps and
       shift FF -9.7 ps (9 endpoints, ``in_data`` into the ingress skid register); 33 of 36 items pass
   * - clocks
     - port registers up to 99.6 ps from the mean arrival at SS (194 of 487 over 50 ps), 78.5 ps
       at TT and 66.8 ps at FF, worst ``reset_stage1_q``; clock-pin slew passes
   * - electrical
     - 13 pins at SS and 63 at FF over Liberty's 320 ps slew (worst 335.5 ps); ``scan_out[2]`` to
       ``scan_out[6]`` have no buffer ahead of the port

The whole run (function on the netlists, equivalence, crossings, power, IR, DRC and LVS) and the
project's own checks have not yet run on this database.
