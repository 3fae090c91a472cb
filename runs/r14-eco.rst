=====================================
Runs 13 and 14: sign-off and the ECO
=====================================

Run 13 is the routed database of b7a7036 (run 9's global route, routed again with the strap cut at
the notch's left edge). The whole sign-off run on it passed every check but three, besides the
record::

    OPEN  slack        setup func SS -6.9 ps (8 endpoints); hold func/shift FF -9.4 / -9.7 ps
    OPEN  clocks       port_skew/func/SS/clk: 0.099634 ns (at most 0.05), reset_stage1_q ...;
                       194 of 487 port registers over
    OPEN  electrical   slew/func/FF: 63 pins over; worst _163604_/A2 0.3327 ns (at most 0.32);
                       port_buffers: scan_out[2] ... scan_out[6]

IR drop was 1.81% against 2.4%, so the flow's own estimate of 8.5% (default activity, every strap a
source) was far too high. DRC and LVS passed with no class of marker beyond a stock block's. The
project's own checks passed on the same database: scan shift through all eight chains, the
four-state reset, cell shares (SLVT 0.70%, gated flops 99.97%), power ratios (idle 1.3%, quarter
load 28.0% of full load, 37.24 mW of standard-cell power at full load), no SRAM enable while idle,
and an IR map of 1.17% on VDD and 1.15% on VSS.

Causes
======

Port registers. The budgets count from the mean clock arrival, and three groups sat late: the
flops at the root of the core and block clocks (``reset_stage1_q``, the ingress valid and
``in_ready`` flops, the egress skid valid and ``out_valid``) at +90 to +100 ps at SS, and the 186 ingress registers behind the ingress
gate at +65 to +78 ps. Each group hangs below a chain of delay buffers that the tree builder sized
from its own latency estimate (24 buffers ahead of the core-clock flops, 17 ahead of the ingress
gate). Two engine flops that end scan chains sat 40 to 85 ps early.

Hold. The nine misses at FF were ``in_data`` into the ingress skid register, which is late, so the
port's zero minimum input delay left no margin.

Slew. ``repair_design`` works at the slow corner only, and the fast corner's tables give more slew
on some long scan-enable nets (121 loads on a ``BUFx10``) than the slow corner's.

The ECO
=======

``flow/eco.tcl`` runs on the router's database with extracted parasitics read for both corners.
Each late subtree is moved to a net further up its delay chain, chosen so that its port registers
end nearest the mean at both corners, and the chain buffers left without a load are removed.
Early port registers get ``BUFx4f`` delay buffers ahead of their clock pins. The five scan outputs
get port buffers. Then ``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold``
(8 ps margin) run, only new and resized cells are legalized, and global routing gives the new and
changed nets their guides::

    Clock ECO: clkbuf_regs_0_clk and 3 port registers moved to delaynet_185_clk, 89.1 ps earlier
    Clock ECO: clkbuf_regs_2_clk and 2 port registers moved to delaynet_144_clk, 94.1 ps earlier
    Clock ECO: clkbuf_1_1__f_core_clk and 186 port registers moved to delaynet_162_clk, 66.9 ps earlier
    Clock ECO: g_engine[1]...mid_sum_q[1][12] -82.1 ps early at the slow corner, 3 delay buffers.
    Clock ECO pass 1, slow corner: port registers up to -32.9 ps from the mean, 0 over 50 ps.
    Inserted 895 hold buffers.  ECO: 924 new or resized cells.

Moving the ingress registers 67 ps earlier costs hold on the paths that leave them, which is where
the 895 hold buffers went, mostly on scan paths.

A first attempt routed only the changed nets in the same session. Its detailed route began again
with every net, reached 1.3 million violations at 30% of the first iteration and 47 GB, and was
stopped. The cause was that the session had run extraction, which rewrites every wire of the
session's database and drops the router's patches. The committed ECO therefore takes out every
signal wire and lets the flow's own detailed route run on the guides, as a flow variant of its own
(``make eco``). It converged like run 13: 31,544, 4,261, 2,664, 59, 6, 1, 1, 0 violations, in
1 h 46 min on 8 threads at 39.6 GB, with no antenna violation.

``flow/eco_swap.tcl`` then works on the routed result by threshold swaps, which keep the routing.
Drivers of nets over 305 ps at either corner take their SLVT twin, cells on the few late paths a
faster twin, and cells with setup slack to spare on early paths a slower one. The analysis runs
with extraction, and the swaps are written on a fresh copy of the routed database. A version that
wrote its own extracted database (run 14a) left the GDS without the router's patches, which
sign-off saw as 15 missing wires, 9,000 corner-spacing errors and 35,000 V1 enclosure markers.

Results
=======

Run 14 is the committed flow of a86e10a, 8 threads, and its figures are sign-off's
(``signoff run signoff/xdc.toml --record``, whole run).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - Setup WNS, func SS (ps)
     - -6.9 (8 endpoints)
     - +7.3 (TT +149.0, FF +214.8)
   * - Hold WNS, func FF / shift FF (ps)
     - -9.4 / -9.7
     - +7.1 / +7.1 (SS +8.0, TT +8.9)
   * - Port registers from the mean, SS / TT / FF (ps)
     - 99.6 / 78.5 / 66.8 (194, 156, 6 over 50)
     - 83.7 / 61.7 / under 50 (2, 2, 0 over 50)
   * - Pins over 320 ps slew, SS / FF
     - 13 / 63
     - 0 / 0
   * - Standard cells, area
     - 110,071, 15,149 um2
     - 110,973, 15,215 um2
   * - Router violations, antenna
     - 0, 0
     - 0, 0

The whole sign-off run passes every check but one item of ``clocks``. The two port registers over
the limit are ``g_engine[1].u_engine.mid_sum_q[1][2]`` (-83.7 ps at SS) and
``g_engine[1].u_engine.mid_high_q[1][12]``, the first flops of scan chains 1 and 2. They are port
registers because ``scan_in`` carries a functional-mode budget, and the ECO's port search started
from the data ports only, so it never looked at them. The search now starts from ``scan_in`` too,
which will give them delay buffers in the next run; that version has not been routed. Every other
check passes, and sign-off reads 1.81% of IR drop.

The threshold swaps of run 14 changed 132 cells: 2 drivers for slew, then 64 moves to a faster and
71 to a slower threshold, a few on the same cell. SLVT stays at 0.72% of the cells. The flow's final report reads setup +0.9 ps at
SS and hold +7.1 ps at FF, against sign-off's +7.3 and +7.1 ps.

The project's own checks of the final layout (``make layout-final reset-four-state scan-shift
cell-shares power-ratios idle-sram-enable ir-map``) all pass on run 14:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 14
   * - Scan shift
     - all eight chains, 14,418 flops, no wrong bit
   * - Four-state reset
     - no control output unknown, ``in_ready`` high 259 cycles after the release
   * - Cell shares
     - SLVT 0.72% of standard cells, 99.97% of flops gated
   * - Workload power, standard cells at TT
     - idle 0.43 mW (1.2%), quarter load 10.38 mW (27.9%), full load 37.25 mW
   * - SRAM enables while idle
     - none
   * - Full-load IR map
     - 1.17% on VDD, 1.15% on VSS (``runs/r14-ir-map.png``, drawn by ``scripts/power_ir_map.py``)
   * - Layout
     - utilization, keep-outs, pins, macros, chains and routing layers as planned

The power and IR figures are estimates, because the SRAMs have no power model and are counted at
5 and 3 mW each.

``make handoff`` ran on run 14 and wrote the GDS, the LEF, Liberty views at the slow, typical and
fast corners (each corner in a session of its own), the netlist, the SPEF and the SDC of both modes
to ``build/handoff``. The views were written, not checked against a top level. Sign-off's DRC deck
ran on 129 of the die's 644 windows, its default draw; no other draw was run.
