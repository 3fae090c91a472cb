# Ballina-XDC

Ballina-XDC is the upstream XGEM decrypt-and-coalesce block of one 50G-PON OLT port. It takes
fragments from the FEC decoder on a 64-bit stream, looks up each port's context and its ONU's key,
decrypts the payload with AES-128 counter-mode keystream from six iterative engines, and packs the
plaintext into 256-bit lines for the packet buffer. It is one flat level, `xdc`, in ASAP7 at
1.0 GHz, with nine SRAMs.

![Run 13, final layout](runs/r13-final.png)

The picture is the final layout of run 13: engines in orange, front end in blue, dispatcher in
light blue, payload queue, collector and aligner in green, coalescer in purple, output FIFO in red,
SRAMs dark grey, and the notch for the FEC decoder in black. Clock, scan, repair and fill cells are
light grey.

## Status

The design is **not signed off**. The RTL, testbench, reference model and protocol models are
complete, and the RTL is frozen (below). Run 13 is the first routed pass: the designed L floorplan
with its scan chains and clock tree, global route with no overflow, detailed route with no router
or antenna violation, fill and GDS. Its first attempt (run 9) stopped at the pins on the notch's
left edge, where a power strap left no room for the pin vias, and the strap is now cut before
detailed routing. Only part of the sign-off has run on the final database (`signoff run --only
placement,macros,grid,routing,antenna,slack,clocks,electrical`): placement, macros, grid,
routing and antenna pass, setup misses by 6.9 ps at SS and hold by 9.4 ps at FF on a few endpoints, 13 to 63
pins exceed Liberty's slew limit, and port registers sit up to 99.6 ps from the mean clock arrival. The whole run and the project's own checks are still to come,
and every open check stands in `signoff/pending`. The flow's final report also reads 8.5% of static
IR drop with its default activity, against 2.4%.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 1.0 GHz, 30 ps setup, 8 ps hold uncertainty | routed, sign-off's slack check: setup -6.9 ps at SS (8 endpoints, TNS -28.5 ps), hold -9.4 ps at FF in func and -9.7 ps in shift (9 endpoints); other corners and modes met (open) | run 13, b7a7036 |
| Port budgets | in 400, in_ready 450, out 500, out_ready 550 ps | constraints accepted by `signoff run --early` (sdc, constrained); sign-off's clocks check on the routed run 13: port registers up to 99.6 ps from the mean arrival at SS (194 of 487 over the 50 ps limit), 78.5 ps at TT, 66.8 ps at FF (open) | run 13, b7a7036 |
| Starting utilization | 52% | 52.0% of the 48,187 um2 L at the floorplan (met); routed standard cells and macros take 55.1% of the L (26,537 um2 from sign-off's areas, taps not counted) | run 5, 0ae58e6; run 13, b7a7036 |
| SLVT share | at most 32% of cells | 0% at placement (SLVT is left to timing repair); not yet measured on the routed run 13 (open) | run 5, 0ae58e6 |
| Flops behind clock gates | at least 92% | 99.97% (14,413 of 14,418) on the trial placement; not yet measured on the routed run 13 (open) | run 5, 0ae58e6 |
| Idle and quarter-load power | 15% and 40% of full load | 0.3% and 26.3% (idle 0.08 mW, quarter 7.62 mW, full 28.95 mW), placement estimate with ideal clocks; not yet from the routed netlist (open) | run 8, b69be3b |
| SRAM enables in the idle run | none | none on the trial netlist; not yet on the routed netlist (open) | run 8, b69be3b |
| Static IR drop at full load | 2.4% (3% at 1.25 times the power) | routed, flow's final report with its default activity: 8.46% VDD, 8.96% VSS (open, estimate); placement estimate 1.49% and 1.54% at activity 0.1 (run 5) | run 13, b7a7036 |
| Fragment in to line out | 32 cycles | 30 cycles (`FIGURE latency_cycles`, RTL; met, netlist simulation not yet run) | run 2, 4a1229a |
| Throughput, 48-byte fragments | 49.77 Gb/s | 52.30 Gb/s (`FIGURE saturation_gbps`, RTL; met, netlist simulation not yet run) | run 2, 4a1229a |
| Size | about 50,000 instances, ceiling 100,000 | 93,308 synthesized cells; 110,071 routed standard cells (15,149 um2) with 14,104 hold buffers (met: sign-off's size check counts synthesized cells, at most 1.5 times 100,000) | run 13, b7a7036 |

The IR figures are estimates: the SRAMs have no power model, and the cell power rests on an assumed
activity until the full-load workload runs on the routed netlist. Coverage on the RTL is 99.6% of
lines and 99.6% of branches, and 28 of 30 mutants (93%) and 20 of 20 control mutants are caught
(CI pre-check of dbd8d26). The two survivors are the write enable of `tail0` stuck at 1, which the
SRAM models cannot tell from a correct write, and the busy flop stuck at 1, which only costs power.

**RTL freeze** is declared at commit b69be3b, the last change to `rtl/` (the dispatcher's backlog
counts only valid slots, found by the power run of run 8). Any later RTL change needs a reason from
a report, a review or a failing test.

## Using it

The test command is `make test` (what `.ci/run` calls). It lints the RTL, runs the model's
self-tests, runs `signoff run --only lock,design,bench,coverage,mutants`, builds the design through
detailed placement, runs `signoff run --early` on the placed database and holds it to the
floorplan and scan targets with `scripts/check_layout.py`.

| Command | What it does |
|---|---|
| `make test` | the continuous-integration checks above, about 20 minutes on 8 threads |
| `make signoff` | the flow to GDS, `signoff run signoff/xdc.toml` and every own check below on the final layout; fails if any of them fails |
| `make handoff` | GDS, LEF, Liberty for the slow, typical and fast corners, netlist, SPEF and SDC in `build/handoff` |
| `make bench` | the eleven testbench runs in Verilator |
| `make engine-test`, `frontend-test`, `backend-test` | unit benches |
| `make model` | the two Murphi models (needs Debian's `rumur`; not run in CI) |
| `make cases` | regenerates `tests/cases` from the Python reference model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow stages, each saving its database in `build/flow/` |
| `make ir`, `make power-sources` | early static IR at placement, and sign-off's bump feed points |
| `make scan-shift`, `reset-four-state`, `cell-shares`, `layout-final` | the project's own checks of a database (default `build/flow/final.odb`) |
| `make power-ratios`, `idle-sram-enable`, `ir-map` | workload power, idle SRAM enables and the full-load IR map |

Tools: `signoff` (the project's sign-off command, which alone decides whether the design is signed
off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and Python 3.11. `build/` holds every product and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and the clock mux behind wrappers |
| `tb/` | top-level testbench and the project's models of the SRAMs and kit cells |
| `model/` | Python reference model, case generator and self-tests; Murphi models in `model/murphi` |
| `tests/` | generated cases in `tests/cases`, unit benches of the engine, front end and back end |
| `constraints/` | `func.sdc`, `shift.sdc` and the flow's `flow.sdc` |
| `flow/` | ORFS configuration and hook scripts: synthesis, floorplan, SRAMs, pins, grid, scan, clock tree |
| `scripts/` | layout check, layout picture, scan shift, four-state reset, cell shares, workload power and IR map |
| `signoff/` | sign-off configuration, the locked limits, feed points and the pending list |
| `runs/` | run table and run records |
