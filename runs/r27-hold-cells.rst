=====================================================
Run 27: one hold repair call with the kit's delay cells
=====================================================

Run 23 routed 13,324 hold buffers, all ``BUFx2_ASAP7_75t_R``, and 8,812 of them delay scan
inputs only (``make hold-buffers``). The tree stage repairs hold in two calls. The first, with
10 ps to spare, added about 3,650 buffers. The second, with 20 ps to spare and a further 20 ps at
the input ports, added 9,655:

.. code-block:: text

   [INFO RSZ-0046] Found 1591 endpoints with hold violations.      (10 ps call)
   [INFO RSZ-0046] Found 10315 endpoints with hold violations.     (20 ps call)
   [INFO RSZ-0032] Inserted 9655 hold buffers.

So about 8,700 endpoints, mostly scan inputs, lie between 10 and 20 ps of hold slack once the tree
is built, and every picosecond of margin above 10 ps costs about 900 buffers.

The platform bars every cell with ``xp`` in its name, and with them the kit's hold delay cells
``HB1xp67`` to ``HB4xp67``. At FF and 1.44 fF of load, ``HB4xp67`` delays 40.7 ps (RVT) against
12.8 ps for ``BUFx2``, for 1.4 times the area (0.102 against 0.073 um2). Run 27 frees the four
delay cells for the tree stage's hold repair only, repairs hold in one call with 10 ps to spare,
and bars them again. It reran the tree stage and global route on run 23's placement (stock tree,
8 threads).

.. list-table:: Tree stage on run 23's placement, estimated parasitics
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 27
   * - Hold repair
     - BUFx2, 10 ps, then 20 ps with 20 ps more at inputs
     - HB cells, 10 ps, one call
   * - Hold buffers
     - 13,317 (``BUFx2_ASAP7_75t_R``)
     - 1,658 (``HB4xp67_ASAP7_75t_R``), 334 of them on scan paths
   * - Standard cells, area
     - 107,730, 14,974.8 um2
     - 96,071, 14,173.2 um2
   * - Setup WNS at SS
     - +2.0 ps
     - +4.6 ps
   * - Hold WNS at SS, FF
     - +30.5, +5.3 ps
     - +13.6, +9.6 ps

Global route found no overflow (20.9% of the resources used, M2 36.6%, M3 36.1%). Its setup
repair left +10.5 ps at SS. The router's pin access found access points for every pattern, the
delay cells included. With global-route parasitics, 69 endpoints lay within 5 ps of a hold miss at
FF, 35 of them missing (worst -5.8 ps, ``g_engine[0].u_engine.input_state_q[18]$_DFFE_PP_/SI``),
so the bounded hold repair of ``flow/groute_repair.tcl`` started. It legalized and routed each
buffer at once, at about one buffer every four minutes, and after 70 minutes and 18 buffers (hold
from -5.8 to +2.2 ps at FF) it was stopped. Run 23's same step mended 12 endpoints with 7 buffers
in under a minute.

How much margin the tree stage needs was taken from run 23 itself: the hold slack of every
endpoint within 50 ps of a miss at FF, at the tree stage (estimated parasitics) and after routing
(sign-off's extraction), both with the flow's constraints (``scripts/hold_drift.tcl`` and
``scripts/hold_drift.py``):

.. code-block:: text

   class       count  median      1%    0.1%   worst   share of endpoints below -5 / -10 / -15 / -20 ps
   functional   3936    +0.2   -12.4   -25.7   -38.8   8.82% / 1.85% / 0.61% / 0.23%
   input         175    +1.1   -10.4   -16.5   -16.5   2.86% / 1.14% / 0.57% / 0.00%
   scan        14365    -0.1    -4.2   -11.3   -22.7   0.73% / 0.17% / 0.06% / 0.01%
   sram         1010    +0.3   -21.1   -27.1   -28.3   20.59% / 10.79% / 4.65% / 1.49%

A scan input shares most of its clock branch with the flop that drives it, and drifts least. The
SRAM inputs drift most, with their clock feeds and their M4 pins. A 10 ps margin thus leaves about
0.2% of the scan inputs, 2% of the functional endpoints and 11% of the SRAM inputs near the margin
to miss after routing, by up to about 30 ps: tens of endpoints, which the ECO is to repair with
extracted parasitics.

Not run: detailed routing of run 27, so neither the delay cells' routability beyond pin access nor
the real misses after routing are known; the bounded hold repair at global route was stopped
unfinished, so no global-route database of run 27 was written.
