# Ballina-XDC

Ballina-XDC is the upstream XGEM decrypt-and-coalesce block of one 50G-PON OLT port. It takes
fragments from the FEC decoder on a 64-bit stream, looks up each port's context and its ONU's key,
decrypts the payload with AES-128 counter-mode keystream from six iterative engines, and packs the
plaintext into 256-bit lines for the packet buffer. It is one flat level, `xdc`, in ASAP7 at
1.0 GHz, with nine SRAMs.

<img src="runs/r23-final.png" alt="Run 23, final layout" width="420">

The picture is the final layout of run 23, the release run: engines in orange, front end in blue,
dispatcher in light blue, payload queue, collector and aligner in green, coalescer in purple,
output FIFO in red, SRAMs dark grey, and the notch for the FEC decoder in black. Clock, scan,
repair and fill cells are light grey.

## Release 1.0

Release 1.0 is signed off and builds from commit 001f69d. Run 23 ran `make signoff` from a clean checkout of commit 001f69d with
an empty build folder (4 h 25 min on 8 threads) and gave **SIGNOFF PASS**, with every project
check passing beside it; `signoff run signoff/xdc.toml --release` on the same build then gave
**SIGNOFF PASS** under the release bars, with nothing open (`signoff/pending` was empty, and there was
no `tb/pending`). The release commit is 001f69d. Later commits belong to release 1.1 (below), which
is not signed off yet.

Each figure below is from run 23 (`runs/r23-release.rst`): `make signoff` from a clean checkout of
commit 001f69d with an empty build folder, then `signoff run signoff/xdc.toml --release` on the
same build.

| Target (specification) | Limit | Measured | Met | Run, commit |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C | 1.0 GHz, 30 ps setup, 8 ps hold uncertainty | setup +7.7 / +165.9 / +224.4 ps at SS / TT / FF in func, +4,460 / +4,613 / +4,703 ps in shift; hold +30.7 / +17.8 / +8.6 ps at SS / TT / FF in both modes | yes | run 23, 001f69d |
| Clock tree | clock-pin slew at most 60 ps at TT (ASAP7) | 41.8 ps at TT (50.3 SS, 38.6 FF); mean insertion delay 675.8 / 500.2 / 401.0 ps, skew 142.5 / 108.4 / 99.1 ps at SS / TT / FF | yes | run 23, 001f69d |
| Port budgets | in 400, in_ready 450, out 500, out_ready 550 ps | constraints accepted by sign-off (sdc, constrained); all 486 port registers within 50 ps of the mean arrival, worst 42.5 / 30.7 / 24.0 ps at SS / TT / FF | yes | run 23, 001f69d |
| Starting utilization | 52% | 51.9% of the 48,187 um2 core L at the floorplan (layout check); routed standard cells 14,982 um2, macros 11,387 um2 | yes | run 23, 001f69d |
| SLVT share | at most 32% of cells | 0.65% of standard cells | yes | run 23, 001f69d |
| Flops behind clock gates | at least 92% | 99.97% (14,413 of 14,418) | yes | run 23, 001f69d |
| Idle and quarter-load power | 15% and 40% of full load | 1.1% and 27.9% of full load, standard cells with the routed netlist's activity and extracted parasitics at TT (idle 0.43 mW, quarter 10.36 mW, full 37.19 mW) | yes | run 23, 001f69d |
| SRAM enables in the idle run | none | none in the idle window of the routed netlist | yes | run 23, 001f69d |
| Static IR drop at full load | 2.4% (3% at 1.25 times the power) | sign-off's ir check 1.81% VDD, 1.68% VSS at 103.6 mW (estimate); own full-load map 1.17% VDD, 1.13% VSS | yes | run 23, 001f69d |
| Fragment in to line out | 32 cycles | 30 cycles (`FIGURE latency_cycles`, RTL and gate-level bench in sign-off) | yes | run 23, 001f69d |
| Throughput, 48-byte fragments | 49.77 Gb/s | 52.30 Gb/s (`FIGURE saturation_gbps`) | yes | run 23, 001f69d |
| Outline | at most 61,300 um2 (lock goal) | 61,299.3 um2: an L of 276.534 x 221.670 um with a 137.214 x 87.750 um notch | yes | run 23, 001f69d |
| Size | about 50,000 instances, ceiling 100,000 | sign-off's size check passes; 107,793 routed standard cells, of which 13,324 are hold buffers | yes | run 23, 001f69d |

The IR and power figures are estimates: the SRAMs have no power model and are counted at the
specification's 5 and 3 mW, and their timing views are typical-only, derated by 10% at every
corner.

Closed by runs 22 and 23:

- The clock-pin slew at TT, 62.5 ps in run 21, is 41.8 ps: the tree stage moves each leaf clock
  buffer that stands more than 10 um from its loads onto their centroid (45 of 602).
- Global route repairs hold where at most 100 endpoints lie within 5 ps of a miss (12 endpoints,
  7 buffers in run 23), so that the moved leaves' longer input wires reach detailed routing
  without a hold miss.
- `make signoff` runs from a clean checkout of one commit in one detailed route, and the release
  run and the hand-off views follow on the same build.

## Release 1.1, under way

Release 1.1 recovers clock and hold margin and area without giving up any target of release 1.0.
The RTL stays frozen, and `tb/` and `tests/cases/` equal the locked copies. Its targets are checked
by `make signoff` (the project's own checks below, and a goal on `cell_area_um2` in
`signoff/xdc.toml`), and each miss stands in `signoff/pending` with its figure. No release 1.1 build
has passed through the whole flow yet, so the measured figures are release 1.0's, and the trials
below stop at detailed route.

| Figure | Release 1.0 (run 23, 001f69d, final, sign-off) | Release 1.1 flow (run 30, 1a1cf86 flow on run 23's placement, routed, before the ECO, not signed off) | Release 1.1 target | Check |
|---|---|---|---|---|
| Hold buffers in the routed database | 13,324 (8,812 on scan paths, 4,512 functional) | 3,216 (1,528 scan, 1,688 functional) | at most 5,000 | `make hold-buffers` |
| Mean insertion delay at SS, register and SRAM clock pins | 675.8 ps | 470.0 ps (extracted) | at most 550 ps | `make clock-targets` |
| Worst port register from the mean at SS | 42.5 ps | 24.0 ps (extracted) | at most 40 ps | `make clock-targets` |
| Clock-tree power at full load, sign-off's power check | 7.886 mW | not measured | below 7.886 mW | `make clock-power` |
| Standard-cell power at full load, workload check | 37.19 mW | not measured | below 37.19 mW | `make cell-power` |
| Standard-cell area, sign-off's `cell_area_um2` | 14,982.1 um2 | 14,233.9 um2 (before the ECO) | at most 14,400 um2 | goal in `signoff/xdc.toml` |
| Flow's worst setup and hold slack against sign-off's, each corner | hold 10.4 ps apart at FF, 6.7 ps at TT | 2.9 ps worst, on run 23's database with the input margin taken out (run 23b, 4c29c2a) | within 3 ps | `make flow-timing` |

Every row of release 1.1 is open until a clean `make signoff` of the landed commit measures it;
the misses of release 1.0's build stand in `signoff/pending`.

Done so far:

- The flow's final report read -1.8 ps of hold at FF on an ingress input where sign-off read
  +8.6 ps. OpenSTA keeps the lower of two minimum input delays on a port that counts from a
  reference pin and cannot unset it, so the tree stage's -20 ps input margin stayed in the SDC of
  every later stage, the ECO's included. The input margin is gone (hold is repaired in one call,
  below), so the SDC that the tree stage writes carries sign-off's budgets. With the margin taken
  out of run 23's SDC, the flow's slack on run 23's database equals
  sign-off's at SS and FF for hold (+30.7 and +8.6 ps) and SS setup (+7.7 ps), and lies 2.9 ps
  from it for FF setup (another reference register), 0.4 ps for TT setup and 0 ps for TT hold.
- The tree is designed by level (run 25): the clock mux, a buffer and the block gate beside the
  `clk` pin, a scripted trunk of four levels to 61 taps with the engine gates at the tap level,
  buffer branches for the ingress gate and the ungated registers, and the tree builder only under
  each tap and gate. Clock nets run on M5 to M7 and are estimated there. On run 23's placement the
  mean insertion delay at SS is 481.4 ps at the tree stage (estimated), against 706.1 ps for run
  23's tree with the same estimate; skew is 174.1 ps against 129.4 ps.
- Hold is repaired once at the tree stage, with 15 ps to spare and the kit's hold delay cells
  (`HB1xp67` to `HB4xp67`), which the platform bars with every `xp` cell. With the designed tree
  one call at 10 ps gave 1,826 hold buffers at the tree stage (16 more at global route, 14,093.7
  um2 of standard cells, setup +10.9 ps and hold +5.3 ps at FF at global route, no overflow, run
  28). With 15 ps it gives 3,216, and at global route setup +10.1 ps, hold +6.6 ps at FF and
  14,233.9 um2 with no overflow (run 29). The margin is derived
  from run 23's drift of each class of endpoint from the tree stage to the routed result, so that
  scan inputs and inputs, which the threshold swaps cannot mend, reach routing with almost no miss
  (specification, Timing, Hold margin).
- The ECO's extraction equals sign-off's on every net of run 23's database (run 24). It now
  repairs every hold miss at a scan input or an input, hold misses past 10 ps, setup misses past
  15 ps and port registers past 40 ps, with the delay cells. Routing only the nets that it changed
  is not in the flow: run 24 routed them in groups in cut-down copies, but the merge found a short
  and the largest group needed over 20 GB, so a non-empty list is still routed again in full.
- A trial detailed route of run 29 (run 30, before the ECO): 0 violations in 22 min 32 s on 12
  threads and 19.1 GB, against 2 h 41 min and 40.8 GB for run 23 on 8 threads. With extracted
  parasitics the mean insertion delay is 470.0 ps at SS (346.2 TT, 276.3 FF), skew 188.6 ps,
  clock-pin slew 44.6 ps at TT, port registers within 25.4 ps, 3,216 hold buffers and 14,233.9
  um2; two endpoints at scan inputs or inputs miss hold by up to 5.0 ps, and the ECO now puts a
  delay cell ahead of any endpoint that its repair leaves.
- The hand-off SDC is written for each mode and corner, each counting from that corner's own
  reference register, as sign-off's timing does.
- The final report no longer runs the platform's IR analysis, which assumes a 140 um bump pattern
  (9.66% on VDD in run 23). IR is judged by sign-off's ir check and the own full-load map.
- The threshold swaps read -6,754 ps of setup after their swaps in run 23. That was OpenSTA's
  incremental worst slack with a required time of zero at scan-enable pins, not a swap. The timer
  is now brought up to date after each round, and on run 23's routed database the stage reads
  +7.7 ps setup at SS and +8.6 ps hold at FF after the same 76 swaps, within 0.05 ps of a fresh
  session (run 26).

Still open for release 1.1: no clean `make signoff` of this flow has run, so every target
above is still to be measured and signed off; an ECO with a non-empty change list still costs a
second full detailed route (22 min in run 30's trial); the skew of the designed tree at the tree stage
is 174 ps at SS against 129 ps for run 23's tree with the same estimate, because the tree
builder's local trees under the register-group gates differ by up to 105 ps. Known weakness: the
block clock's stop limit of one cycle has no margin and is checked only in the idle run.

**RTL freeze** is declared at commit b69be3b, the last change to `rtl/` (the dispatcher's backlog
counts only valid slots, found by the power run of run 8). Any later RTL change needs a reason from
a report, a review or a failing test.

The hand-off views are built by `make handoff` after `make signoff`, in `build/handoff` (see the
integration notes, section Hand-off views); they are not committed.

## Using it

The test command is `make test` (what `.ci/run` calls). It lints the RTL, runs the model's
self-tests, runs `signoff run --only lock,design,bench,coverage,mutants`, builds the design through
detailed placement, runs `signoff run --early` on the placed database and holds it to the
floorplan and scan targets with `scripts/check_layout.py`.

| Command | What it does |
|---|---|
| `make test` | the continuous-integration checks above, about 20 minutes on 8 threads |
| `make signoff` | the flow to GDS, `signoff run signoff/xdc.toml` and every own check below on the final layout; fails if any of them fails |
| `make handoff` | after `make signoff`: GDS, database, LEF, Liberty and SPEF for the slow, typical and fast corners, netlists with and without physical cells, and the SDC of each mode and corner in `build/handoff` |
| `make bench` | the eleven testbench runs in Verilator |
| `make engine-test`, `frontend-test`, `backend-test` | unit benches |
| `make model` | the two Murphi models (needs Debian's `rumur`; not run in CI) |
| `make cases` | regenerates `tests/cases` from the Python reference model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow stages, each saving its database in `build/flow/`; `eco` is the scripted ECO on the routed database (`flow/eco.tcl` writes a change list, and if it is not empty `flow/eco_apply.tcl` plays it on the router's database and the flow routes the touched nets with every other wire kept; then `flow/eco_swap.tcl`), and `final` finishes its result and times each corner in a session of its own (`flow/final_timing.tcl`) |
| `make adopt-keys` | records the stage keys for a `build/flow/` whose databases are trusted as built from the current inputs (each stage reruns only when the content of its inputs changes) |
| `scripts/clock_tree.sh DATABASE [SPEF_SS SPEF_TT SPEF_FF]` | insertion delay, skew, clock-pin slew and port registers against the mean at SS, TT and FF, and the latency of each gate level |
| `make ir`, `make power-sources` | early static IR at placement, and sign-off's bump feed points |
| `make scan-shift`, `reset-four-state`, `cell-shares`, `layout-final`, `hold-buffers` | the project's own checks of a database (default `build/flow/final.odb`) |
| `make clock-targets`, `clock-power`, `cell-power`, `flow-timing` | release 1.1 targets, after `make signoff` has written sign-off's report and parasitics and the power report |
| `make power-ratios`, `idle-sram-enable`, `ir-map`, `clock-power-parts` | workload power, idle SRAM enables, the full-load IR map and the clock-tree power by part of the tree |
| `python3 scripts/liberty_ports.py SLOW.lib TYPICAL.lib FAST.lib` | the port-group arcs of the hand-off Liberty views as a table (the one in the integration notes) |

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
