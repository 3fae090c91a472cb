# Ballina-XDC

Ballina-XDC is the upstream XGEM decrypt-and-coalesce block of one 50G-PON OLT port. It takes
fragments from the FEC decoder on a 64-bit stream, looks up each port's context and its ONU's key,
decrypts the payload with AES-128 counter-mode keystream from six iterative engines, and packs the
plaintext into 256-bit lines for the packet buffer. It is one flat level, `xdc`, in ASAP7 at
1.0 GHz, with nine SRAMs.

<img src="runs/r21-final.png" alt="Run 21, final layout" width="420">

The picture is the final layout of run 21: engines in orange, front end in blue, dispatcher in
light blue, payload queue, collector and aligner in green, coalescer in purple, output FIFO in red,
SRAMs dark grey, and the notch for the FEC decoder in black. Clock, scan, repair and fill cells are
light grey.

## Status

Release 1.0 is not signed off yet. Run 21, a `make signoff` from a clean checkout with an empty
build folder, gives **SIGNOFF FAIL** on one item: the clock-pin slew at TT is 62.5 ps against
ASAP7's 60 ps on the 12 registers of one leaf net, whose buffer stands about 25 um from its loads.
Every other check of sign-off passes, and so do the project's own checks. The release run under
`signoff run --release` has not run. Run 15 is still the last layout with SIGNOFF PASS, but it was
assembled by hand from stages of an earlier flow.

Run 21 started at commit ea3c1d9 and was moved twice to a later commit in the same build folder:
before its tree stage to cd97da1 (hold repair in two calls), and after its first detailed route
to 1d2f539 (the ECO moves the tree only beyond 48 ps), which stopped a second detailed route that
could not end within the session. Each change reached only the stages after it, whose keys
changed, and no stage was taken from an earlier build (run 21 record).

Each figure below names its run and commit (run 21: `runs/r21-make-signoff.rst`). The one target
not met in run 21, the clock-pin slew, has a fix in the tree stage that the next run judges, so
`signoff/pending` is empty; the open items follow the table.

| Target (specification) | Limit | Measured | Met | Run, commit |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C | 1.0 GHz, 30 ps setup, 8 ps hold uncertainty | sign-off's slack check: setup +8.4 ps at SS (+157.3 TT, +224.6 FF) in func, +4,476 ps at SS in shift; hold +28.2 / +19.4 / +8.8 ps at SS / TT / FF in both modes | yes | run 21, layout cd97da1 (ECO stage 1d2f539), sign-off and own checks 1d2f539 |
| Clock tree | clock-pin slew at most 60 ps at TT (ASAP7) | 62.5 ps at TT on 12 of 14,418 pins (66.4 SS, 62.1 FF); mean insertion delay 674.0 / 498.1 / 399.1 ps, skew 144.6 / 107.5 / 87.6 ps at SS / TT / FF | no | run 21, layout cd97da1 (ECO stage 1d2f539), sign-off and own checks 1d2f539 |
| Port budgets | in 400, in_ready 450, out 500, out_ready 550 ps | constraints accepted by sign-off (sdc, constrained); all 486 port registers within 50 ps of the mean arrival, worst 45.4 / 33.4 / 26.8 ps at SS / TT / FF | yes | run 21, layout cd97da1 (ECO stage 1d2f539), sign-off and own checks 1d2f539 |
| Starting utilization | 52% | 52.0% of the 48,187 um2 L at the floorplan (run 5, 0ae58e6); routed standard cells 14,993 um2 | yes | run 5, 0ae58e6 (floorplan); run 21, layout cd97da1 (ECO stage 1d2f539), sign-off and own checks 1d2f539 (routed area) |
| SLVT share | at most 32% of cells | 0.76% of standard cells | yes | run 21, layout cd97da1 (ECO stage 1d2f539), sign-off and own checks 1d2f539 |
| Flops behind clock gates | at least 92% | 99.97% (14,413 of 14,418) | yes | run 21, layout cd97da1 (ECO stage 1d2f539), sign-off and own checks 1d2f539 |
| Idle and quarter-load power | 15% and 40% of full load | 1.2% and 27.8% of full load, standard cells with the routed netlist's activity and extracted parasitics at TT (idle 0.43 mW, quarter 10.36 mW, full 37.21 mW) | yes | run 21, layout cd97da1 (ECO stage 1d2f539), sign-off and own checks 1d2f539 |
| SRAM enables in the idle run | none | none in the idle window of the routed netlist | yes | run 21, layout cd97da1 (ECO stage 1d2f539), sign-off and own checks 1d2f539 |
| Static IR drop at full load | 2.4% (3% at 1.25 times the power) | sign-off's ir check 1.81% VDD, 1.71% VSS (estimate); own full-load map 1.16% VDD, 1.17% VSS | yes | run 21, layout cd97da1 (ECO stage 1d2f539), sign-off and own checks 1d2f539 |
| Fragment in to line out | 32 cycles | 30 cycles (`FIGURE latency_cycles`, RTL and gate-level bench in sign-off) | yes | run 21, layout cd97da1 (ECO stage 1d2f539), sign-off and own checks 1d2f539 |
| Throughput, 48-byte fragments | 49.77 Gb/s | 52.30 Gb/s (`FIGURE saturation_gbps`) | yes | run 21, layout cd97da1 (ECO stage 1d2f539), sign-off and own checks 1d2f539 |
| Size | about 50,000 instances, ceiling 100,000 | sign-off's size check passes; 107,936 routed standard cells, of which 13,473 are hold buffers | yes | run 21, layout cd97da1 (ECO stage 1d2f539), sign-off and own checks 1d2f539 |

The IR and power figures are estimates: the SRAMs have no power model and are counted at the
specification's 5 and 3 mW, and their timing views are typical-only, derated by 10% at every
corner. Sign-off's coverage and mutant checks pass in run 21 (16 mutants set aside by rule and redrawn).

Closed by run 21:

- `make signoff` runs from a clean checkout in one detailed route. The tree stage keeps 10 ps of
  setup and 20 ps of hold to spare, and the input ports a further 20 ps of hold, so that the
  routed result lies within the threshold swaps' reach (setup -4.1 ps, hold +1.8 ps at FF after
  routing, with the flow's extraction).
- Every port register lies within 50 ps of the mean arrival at every corner.
- The hold buffers fell from 16,515 (run 15) to 13,473 by instance name, with the scan chains
  grouped by clock gate.

Open items:

- Clock-pin slew at TT, 62.5 ps against 60 ps on 12 pins in run 21. The tree stage now moves each
  leaf clock buffer that stands more than 10 um from its loads onto their centroid; the next
  `make signoff` judges it.
- The release run (`make signoff` and `signoff run --release` from a clean checkout of one
  commit) has not run, so the hand-off views have not been built from a signed-off run.
- The ECO's second detailed route is a full route of about three hours. Routing only the changed
  nets stopped with a pin without access (DRT-1231) in run 15, and each of its iterations still
  covered the whole block (27 minutes).

Aims of the closure work that are not specification targets, and are missed (they are not in
`signoff/pending`, which lists misses of sign-off's limits and of the project's own checks):

- The mean insertion delay is 674.0 ps at SS (run 21, sign-off's parasitics) against the aim of
  about 450 ps. The best attempt, 522 ps, is an unrouted prototype (run 18).
- The hold buffers, 13,473 (run 21), miss the aim of well under 5,000. The second hold repair call
  at the tree stage adds 9,845 of them.

Known weaknesses and checks not rerun: the block clock's stop limit of one cycle has no margin and
is checked only in the idle run; the designed tree (run 18) has not been routed; after
`replace_cell` the threshold-swap session's timer reads nonsense (-6,827 ps of setup in run 21),
so the swap loop judges setup by the paths it read before the swaps; the hand-off SDC copies pick
their reference register at SS alone; the port-register trigger of the ECO (48 ps) leaves 2 ps to
sign-off's limit.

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
