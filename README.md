# Ballina-XDC

Ballina-XDC is the upstream XGEM decrypt-and-coalesce block of one 50G-PON OLT port. It takes
fragments from the FEC decoder on a 64-bit stream, looks up each port's context and its ONU's key,
decrypts the payload with AES-128 counter-mode keystream from six iterative engines, and packs the
plaintext into 256-bit lines for the packet buffer. It is one flat level, `xdc`, in ASAP7 at
1.0 GHz, with nine SRAMs.

![Run 15, final layout](runs/r15-final.png)

The picture is the final layout of run 15: engines in orange, front end in blue, dispatcher in
light blue, payload queue, collector and aligner in green, coalescer in purple, output FIFO in red,
SRAMs dark grey, and the notch for the FEC decoder in black. Clock, scan, repair and fill cells are
light grey.

## Status

Run 15 gives **SIGNOFF PASS** with no sign-off item pending (`signoff run signoff/xdc.toml --record`,
build/signoff-r15, figures in `runs/signoff.csv`). It is run 13's routed database with the
scripted ECO, whose port search now includes `scan_in`, routed again with every signal wire taken
out, then the threshold swaps, fill and GDS. All 487 port registers lie within 31 ps of the mean
clock arrival at SS, 25 ps at TT and 23 ps at FF. The project's own checks of the final layout
pass on it too. The layout was assembled by hand from stages of the earlier flow (run 15 record),
so it is a baseline and not yet a `make signoff` from a clean checkout.

The flow has changed since. Run 19, the first `make signoff` of the new flow from a clean checkout
with an empty build folder, was stopped in global route, where hold repair had slowed to one buffer
every two minutes (run 19 record). Global route now repairs setup only. A trial of that on run
19's tree routed clean in 2 h 42 min and kept every port register within 50 ps, but missed setup by
18.3 ps and hold by 23.4 ps after routing, so the ECO routes again and `make signoff` still holds
two detailed routes (about 8 hours). The changes:

- The scan chains are grouped by clock gate (run 16). After the tree and its repair, hold repair
  added 3,656 buffers against 14,381 with the chains stitched by location.
- The clock tree stage brings the port registers to the mean arrival (run 19: 11 over 50 ps and
  the worst 92 ps late before it, all within 30 ps after it, estimated parasitics), so the ECO on the routed
  database acts only on what the threshold swaps cannot mend. An empty change list skips the
  second detailed route, which took 2 h 40 min in run 15.
- Hold is repaired at the tree stage and, after detailed routing, by the threshold swaps or the
  ECO, not at global route (run 19).
- The ECO runs in two sessions: one with extraction writes a change list, and one on the router's
  database plays it (run 15).
- Each flow stage is keyed on the content of its inputs, so a restored `build/` is reused in a new
  checkout.

The clock tree has a mean insertion delay of 681 ps at SS (run 14, sign-off's parasitics), and
run 17 measured where it goes. The tree builder's options alone brought it from 714 to 641 ps at
the tree stage. A prototype that builds the upper levels by script and leaves the local trees to
the builder reached 522 ps with every port register within 50 ps (run 18, estimated parasitics,
not legalized), short of the aim of about 450 ps. It is not part of the flow.

Open items:

- `make signoff` from a clean checkout of the current flow has not passed. Run 19 stalled in global
  route's hold repair, and its trial with setup repair only missed 18.3 ps of setup and 23.4 ps of
  hold after routing, so the ECO routes a second time and the whole run takes about 8 hours. Both
  stand in `signoff/pending` under the project's own key `make-signoff`.
- The clock tree's mean insertion delay is 682.5 ps at SS (run 15) against the aim of about 450 ps
  (`signoff/pending`, key `clock-insertion`). The best attempt, 522 ps, is an unrouted prototype.
- The release run (`make signoff` and `signoff run --release` from a clean checkout) has not run.

Each figure below names its run and the commit of its layout and checks. Run 15 is signed off.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 1.0 GHz, 30 ps setup, 8 ps hold uncertainty | routed, sign-off's slack check: setup +9.6 ps at SS (+149.5 TT, +216.4 FF), hold +9.6 / +10.5 / +4.9 ps at SS / TT / FF in func and shift; shift setup +4,460 ps (met) | run 15 (layout df5cd8b with ea8f2d6's `flow/eco_apply.tcl`; sign-off at 04a64b9) |
| Port budgets | in 400, in_ready 450, out 500, out_ready 550 ps | constraints accepted by sign-off (sdc, constrained); all 487 port registers within 50 ps of the mean arrival, worst 30.7 / 24.9 / 22.4 ps at SS / TT / FF (met) | run 15 (layout df5cd8b with ea8f2d6's `flow/eco_apply.tcl`; sign-off at 04a64b9) |
| Starting utilization | 52% | 52.0% of the 48,187 um2 L at the floorplan (met); routed standard cells and macros take 55.2% of the L (26,602 um2 from sign-off's areas, taps not counted) | run 5, 0ae58e6; run 14, a86e10a |
| SLVT share | at most 32% of cells | 0.72% of standard cells on the routed database (met) | run 15 (layout df5cd8b with ea8f2d6's `flow/eco_apply.tcl`; checks 04a64b9 and 3cab4ee) |
| Flops behind clock gates | at least 92% | 99.97% (14,413 of 14,418) on the routed database (met) | run 15 (layout df5cd8b with ea8f2d6's `flow/eco_apply.tcl`; checks 04a64b9 and 3cab4ee) |
| Idle and quarter-load power | 15% and 40% of full load | 1.2% and 27.9% of full load, standard cells with the routed netlist's activity and extracted parasitics at TT (idle 0.43 mW, quarter 10.39 mW, full 37.26 mW; met) | run 15 (layout df5cd8b with ea8f2d6's `flow/eco_apply.tcl`; checks 04a64b9 and 3cab4ee) |
| SRAM enables in the idle run | none | none in the idle window of the routed netlist (met) | run 15 (layout df5cd8b with ea8f2d6's `flow/eco_apply.tcl`; checks 04a64b9 and 3cab4ee) |
| Static IR drop at full load | 2.4% (3% at 1.25 times the power) | sign-off's ir check 1.81% VDD, 1.68% VSS (met, estimate); own full-load map 1.17% VDD, 1.15% VSS | run 15 (layout df5cd8b with ea8f2d6's `flow/eco_apply.tcl`; checks 04a64b9 and 3cab4ee) |
| Fragment in to line out | 32 cycles | 30 cycles (`FIGURE latency_cycles`, RTL and gate-level bench in sign-off; met) | run 15 (layout df5cd8b with ea8f2d6's `flow/eco_apply.tcl`; checks 04a64b9 and 3cab4ee) |
| Throughput, 48-byte fragments | 49.77 Gb/s | 52.30 Gb/s (`FIGURE saturation_gbps`; met) | run 15 (layout df5cd8b with ea8f2d6's `flow/eco_apply.tcl`; checks 04a64b9 and 3cab4ee) |
| Size | about 50,000 instances, ceiling 100,000 | 93,135 synthesized cells (sign-off's size check, met); 110,983 routed standard cells (15,216 um2), of which 16,515 are hold buffers | run 15 (layout df5cd8b with ea8f2d6's `flow/eco_apply.tcl`; checks 04a64b9 and 3cab4ee) |

The IR and power figures are estimates: the SRAMs have no power model and are counted at the
specification's 5 and 3 mW. Coverage on the RTL is 99.6% of lines and 99.6% of branches (run 14).
All 30 mutants of the draw and 20 of 20 control mutants are caught (`signoff run --only mutants`
at d517d29). The two that survived run 14, the write enable of `tail0` stuck at 1 and the busy
flop stuck at 1, are caught by the testbench's check of every tail SRAM write against the model
and by the idle run's check that the block clock stops one cycle after the last handshake.

Known weaknesses and checks not rerun: the four-state reset and workload power checks failed on
run 15 at first, because they had not run since the tail log moved into the SRAM model (fixed, see
the run 15 record); the block clock's stop limit of one cycle has no margin and is checked only in
the idle run; the designed tree (run 18) has not been routed, its trunk slew
reaches 132 ps at SS and its cells are not legally placed; after `replace_cell` the threshold-swap
session's timer reads nonsense (-6,782 ps of setup in run 15), so the swap loop stops on a wrong
figure, although a fresh session reads +2.3 ps; the hand-off SDC copies pick their reference register
at SS alone. Gate-level simulation passed again in run 15's sign-off run, with the tail log in the
SRAM model.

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
| `make handoff` | after `make signoff`: GDS, database, LEF, Liberty and SPEF for the slow, typical and fast corners, netlists with and without physical cells, and the SDC of each mode in `build/handoff` |
| `make bench` | the eleven testbench runs in Verilator |
| `make engine-test`, `frontend-test`, `backend-test` | unit benches |
| `make model` | the two Murphi models (needs Debian's `rumur`; not run in CI) |
| `make cases` | regenerates `tests/cases` from the Python reference model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow stages, each saving its database in `build/flow/`; `eco` is the scripted ECO on the routed database (`flow/eco.tcl` writes a change list, and if it is not empty `flow/eco_apply.tcl` plays it on the router's database and the flow routes again; then `flow/eco_swap.tcl`), and `final` finishes its result |
| `make adopt-keys` | records the stage keys for a `build/flow/` whose databases are trusted as built from the current inputs (each stage reruns only when the content of its inputs changes) |
| `scripts/clock_tree.sh DATABASE [SPEF_SS SPEF_TT SPEF_FF]` | insertion delay, skew, clock-pin slew and port registers against the mean at SS, TT and FF, and the latency of each gate level |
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
| `flow/` | ORFS configuration and hook scripts: synthesis, floorplan, SRAMs, pins, grid, scan, clock tree, ECO |
| `scripts/` | layout check, layout picture, scan shift, four-state reset, cell shares, workload power and IR map |
| `signoff/` | sign-off configuration, the locked limits, feed points and the pending list |
| `runs/` | run table and run records |
