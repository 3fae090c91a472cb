# Ballina-XDC

Ballina-XDC is the upstream XGEM decrypt-and-coalesce block of one 50G-PON OLT port. It takes
fragments from the FEC decoder on a 64-bit stream, looks up each port's context and its ONU's key,
decrypts the payload with AES-128 counter-mode keystream from six iterative engines, and packs the
plaintext into 256-bit lines for the packet buffer. It is one flat level, `xdc`, in ASAP7 at
1.0 GHz, with nine SRAMs.

<img src="runs/r38-final.png" alt="Run 38, final layout" width="420"> <img src="runs/r38-spares.png" alt="Run 38, spare groups" width="420">

The left picture is the final layout of run 38, the signed-off layout: engines in orange, front end in blue, dispatcher in light blue, payload queue, collector and aligner in green, coalescer in
purple, output FIFO in red, SRAMs dark grey, and the notch for the FEC decoder in black. Clock,
scan, repair, fill and spare cells are light grey. The right picture shows the 110 spare groups
(blue on the grid, green in the channels between SRAMs) over the rows, shaded by the distance to the
nearest group, with the 25 um reach in red (`make spare-picture`).

## Reset mend (runs 37 and 38): signed off

The signed-off layout is run 38's, at commit 8e6f49c; release 1.2 below is the one before it. Release
1.2's RTL had one defect: after a reset every port came out of the init sequencer disabled with its
unfinished bit clear, so a port that software enabled after a reset delivered the rest of an SDU
whose head the reset had lost as a good SDU. The init sequencer now writes each context word as
0x800, a disabled port with the unfinished bit (context bit 11) set, so the enabling write leaves
the port discarding up to and including its first fragment with `in_lf` (specification, section
Reset). Each port then drops its traffic after a reset up to the end of the first SDU that its ONU
finishes. The reference model, the cases, the testbench and the message model follow the mend, and
the reset run holds the failing sequence as a directed test, which fails on the RTL of release 1.2.
The RTL is at 99ad6ea.

The mend took a new layout, because the scripts of a metal-only change on the release 1.2 base are
not written. Run 37 laid it out from a clean clone with an empty build folder, with the flow of
release 1.2 and one floorplan fix: every pin now sits on its routing track, 12 nm from where it
was, since the first two detailed routes stopped with open `in_data` nets (DRT-0206). Its sign-off
missed one item, clock-pin slew at TT: 67.3 ps against 60 ps at two registers of the engines, each
on a clock net where one `BUFx12` drives eleven leaf buffers and the register across 57 um on the
signal layers. Run 38 added one step to the ECO on the routed database: a clock net driven by a
buffer whose loads see more than 60 ps at SS is split in two by location, and a copy of the buffer
drives the second half (specification, section Clock wires). It ran the flow again from run 37's
routed database, since no earlier stage's input changed: three nets were split, and the worst
clock-pin slew fell to 46.8 ps at TT. `make signoff SIGNOFF_ARGS=--record THREADS=8` at 8e6f49c
gave **SIGNOFF PASS** with every own check passing, `signoff run signoff/xdc.toml --release` on the
same build gave **SIGNOFF PASS** (record 23 of 23), with `signoff/pending` empty, and `make
handoff` passed. `runs/r37-reset-layout.rst` and `runs/r38-clock-split.rst` have the runs.

| Figure | Release 1.2 (run 35, a9aabac) | Reset mend (run 38, 8e6f49c) | Target |
|---|---|---|---|
| Setup slack, func, SS / TT / FF | +4.9 / +144.2 / +212.9 ps | +7.6 / +147.3 / +213.8 ps | no negative slack |
| Setup slack, shift, SS / TT / FF | +4,450 / +4,603 / +4,689 ps | +4,456 / +4,607 / +4,693 ps | no negative slack |
| Hold slack, func, SS / TT / FF | +12.5 / +13.1 / +8.2 ps | +17.9 / +18.4 / +8.1 ps | no negative slack |
| Hold slack, shift, SS / TT / FF | +12.2 / +12.9 / +8.2 ps | +17.5 / +18.3 / +8.1 ps | no negative slack |
| Clock-pin slew at TT | 53.1 ps | 46.8 ps | at most 60 ps |
| Mean insertion and skew at SS | 472.2 ps, 182.2 ps | 471.8 ps, 198.8 ps | insertion at most 550 ps |
| Worst port register from the mean at SS | 23.1 ps | 25.3 ps | at most 40 ps |
| Hold buffers (scan, functional) | 3,291 (1,570, 1,721) | 3,743 (1,614, 2,129) | at most 5,000 |
| Functional cell area; sign-off `cell_area_um2` | 14,241.2; 14,486.6 um2 | 14,181.3; 14,426.6 um2 | at most 14,400; 14,690 um2 |
| Spares: share, worst reach, pins with access | 1.69%, 20.25 um, 8,030 of 8,030 | 1.70%, 20.17 um, 8,030 of 8,030 | 1 to 2%, at most 25 um, every one |
| Clock-tree power; standard-cell power at full load | 7.157 mW; 35.77 mW | 7.567 mW; 35.72 mW | below 7.886; 37.19 mW |
| Idle and quarter-load ratios | 0.6%, 27.6% | 0.5%, 28.2% | 15%, 40% |
| Static IR: sign-off's ir check; own full-load map (VDD, VSS) | 1.81%; 1.16%, 1.08% | 1.74%; 1.12%, 1.22% | 2.4% |
| SLVT share; gated flops | 0.14%; 99.97% | 0.44%; 99.97% | at most 32%; at least 92% |
| Flow against sign-off WNS | 0.0 ps | 0.0 ps | within 3 ps |
| Outline | 61,299.3 um2 | 60,860.6 um2 (275.562 x 220.860 um, notch 136.728 x 87.480 um) | at most 61,300 um2 |
| Saturation; latency | 52.30 Gb/s; 30 cycles | 52.32 Gb/s; 30 cycles | 49.77 Gb/s; 32 cycles |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

Every target of the specification, with run 38's figures (sign-off at 8e6f49c on the layout that
b3031d3's flow built; the checks that give them are those of release 1.2's table below):

| Target (specification) | Limit | Measured | Met | Run, commit |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C | 1.0 GHz, 30 ps setup, 8 ps hold uncertainty | setup +7.6 / +147.3 / +213.8 ps at SS / TT / FF in func, +4,456 / +4,607 / +4,693 ps in shift; hold +17.9 / +18.4 / +8.1 ps in func and +17.5 / +18.3 / +8.1 ps in shift | yes | run 38, 8e6f49c |
| Clock tree | clock-pin slew at most 60 ps at TT (ASAP7) | 46.8 ps at TT (56.4 SS, 43.5 FF); mean insertion delay 471.8 / 348.2 / 278.4 ps, skew 198.8 / 155.0 / 130.1 ps at SS / TT / FF | yes | run 38, 8e6f49c |
| Port budgets | in 400, in_ready 450, out 500, out_ready 550 ps | constraints accepted by sign-off (sdc, constrained); every port register within 50 ps of the mean arrival, worst 25.3 / 24.5 / 25.5 ps at SS / TT / FF | yes | run 38, 8e6f49c |
| Starting utilization | 52% | 52.0% of the 47,832 um2 core L at the floorplan (layout check); routed functional cells 14,181.3 um2, spares 245.4 um2 | yes | run 38, 8e6f49c |
| SLVT share | at most 32% of cells | 0.44% of functional standard cells, no spare | yes | run 38, 8e6f49c |
| Flops behind clock gates | at least 92% | 99.97% of the 14,418 functional flops | yes | run 38, 8e6f49c |
| Idle and quarter-load power | 15% and 40% of full load | 0.5% and 28.2% of full load (idle 0.20 mW, quarter 10.08 mW, full 35.72 mW, spare leakage included) | yes | run 38, 8e6f49c |
| SRAM enables in the idle run | none | none in the idle window of the routed netlist | yes | run 38, 8e6f49c |
| Static IR drop at full load | 2.4% (3% at 1.25 times the power) | sign-off's ir check 1.74% VDD, 1.68% VSS at 102.05 mW (estimate); own full-load map 1.12% VDD, 1.22% VSS | yes | run 38, 8e6f49c |
| Fragment in to line out | 32 cycles | 30 cycles (RTL and gate-level bench in sign-off) | yes | run 38, 8e6f49c |
| Throughput, 48-byte fragments | 49.77 Gb/s | 52.32 Gb/s | yes | run 38, 8e6f49c |
| Outline | at most 61,300 um2 (lock goal) | 60,860.6 um2: an L of 275.562 x 220.860 um with a 136.728 x 87.480 um notch | yes | run 38, 8e6f49c |
| Size | about 50,000 instances, ceiling 100,000 | sign-off's size check passes (92,017 synthesized cells); 96,630 routed functional standard cells, of which 3,743 are hold buffers, and 2,530 spare cells | yes | run 38, 8e6f49c |
| Spare cells (release 1.2) | 1 to 2% of standard-cell area, every functional cell within 25 um of a group, every spare pin accessible and tied | 1.70%, 20.17 um, 8,030 of 8,030 pins | yes | run 38, 8e6f49c |
| Reset (specification, Reset) | a port enabled after a reset drops the rest of an SDU cut by the reset | reset run's directed sequence: 40 bytes dropped, DROP_DISCARD 1, port idle at counter 112; fails on release 1.2's RTL | yes | bench in run 38's sign-off, 8e6f49c |

The power, IR and slack figures are estimates where the SRAMs enter, as for release 1.2: the SRAMs
have no power model and typical-only timing views. The outline is smaller because synthesis gave
fewer cells (92,017 against 93,135) and the floorplan keeps 52% utilization. `make handoff` wrote
the base checksums 52fd5537... (netlist) and 2ffd4e78... (DEF) into `xdc_checksums.txt`. Nothing
stands in `signoff/pending`.

Open, in this order:

- No repeat of the flow from 8e6f49c with an empty build folder has been run. Run 38's stages up to
  detailed route are run 37's, built from inputs equal to those of the landed commit.
- The ECO's clock-net split looks only at nets driven by a buffer: a clock gate or an inverter that
  drives too long a net is left to the tree stage's upsizing and to sign-off. In the round that
  splits, the new nets have no extracted parasitics, so that round's repair does not see their
  effect; the next round, on the routed result, does (run 38's second round found nothing to
  split).
- The release 1.3 REVISION change in metal is set aside. Its patch, edit list, checksum record and
  make targets stay in `eco/revision/` and `signoff/xdc_change.toml`, outside the build and CI, and
  run in a checkout of commit 90e99ef, which rebuilds the release 1.2 base (run 36 rebuilt it to the
  recorded checksums). The change's source copy, edit script, route, final stage, own checks and
  hand-off are not written. No layout has the REVISION register, so a read of 0x000C counts a
  configuration error.
- `make backend-test` does not build: Verilator's `-Wall` stops on a DECLFILENAME warning in the
  locked SRAM model `tb/models/fakeram_256x128.sv`. It is not part of `make test`.
- The front-end unit bench starts its ports with the unfinished bit set but never reads a context
  before a port's first fragment, so it passes on the RTL of release 1.2 too. The top-level reset
  and config runs and the message model fail on that RTL.
- The cases' setup sends each port a one-beat fragment with `in_lf` before enabling it, so the
  full-load window now holds these fragments, and the quarter-load and random runs carry a few
  beats less traffic than in run 35.

## Release 1.2

Release 1.2 adds spare cells for later metal-only changes and makes no functional change. It is
signed off at commit a9aabac. Run 35 ran `make signoff SIGNOFF_ARGS=--record THREADS=8` in a clean
clone with an empty build folder and gave **SIGNOFF PASS**, with every project check passing beside
it; `signoff run signoff/xdc.toml --release` on the same build then gave **SIGNOFF PASS** under the
release bars, with `signoff/pending` empty, and `make handoff` passed. Every stage of the flow ran
from commit 61f95ee. The clone then moved twice, to 8db4f56 and a9aabac, before the sign-off that
passed; those commits change only the own checks, a fault builder and documents, and no input of
any stage (`runs/r35-release.rst` gives the order and the two sign-offs that failed before it). The
RTL is frozen at b69be3b as before. Each figure below is from run 35.

| Figure | Release 1.1 (run 33, 3955633) | Release 1.2 (run 35, a9aabac) | Target | Check |
|---|---|---|---|---|
| Spare cells, share of standard-cell area | none | 245.4 um2, 1.69%, 110 groups of 23 cells | 1 to 2% | `make spare-cells` |
| Worst distance from a functional standard cell to a spare group | none | 20.25 um | at most 25 um | `make spare-cells` |
| Spare pins with an access point, tie connections only | none | 8,030 of 8,030; every input on its own group's tie net, every output open | every one | `make spare-access`, `make spare-cells` |
| Functional standard-cell area; sign-off's `cell_area_um2` (spares included) | 14,235.5 um2 | 14,241.2 um2; 14,486.6 um2 | at most 14,400 um2; at most 14,690 um2 | `make spare-cells`; goal in `signoff/xdc.toml` |
| Hold buffers, scan and functional | 3,223 (1,529, 1,694) | 3,291 (1,570, 1,721) | at most 5,000 | `make hold-buffers` |
| Mean insertion delay at SS | 470.0 ps | 472.2 ps | at most 550 ps | `make clock-targets` |
| Worst port register from the mean at SS | 24.0 ps | 23.1 ps | at most 40 ps | `make clock-targets` |
| Clock-tree power at full load, sign-off | 7.127 mW | 7.157 mW | below 7.886 mW | `make clock-power` |
| Standard-cell power at full load, spares' leakage included | 35.74 mW (idle 0.6%, quarter 27.6%) | 35.77 mW (idle 0.6%, quarter 27.6%) | below 37.19 mW, 15% and 40% | `make cell-power`, `make power-ratios` |
| Flow's worst setup and hold slack against sign-off's, each corner | 0.0 ps | 0.0 ps at SS, TT and FF | within 3 ps | `make flow-timing` |
| Every specification target and sign-off check | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | `make signoff`, `signoff run --release` |

Sign-off's slack in run 35 (ps, SS / TT / FF): setup +4.9 / +144.2 / +212.9 in func and
+4,450 / +4,603 / +4,689 in shift; hold +12.5 / +13.1 / +8.2 in func and +12.2 / +12.9 / +8.2 in
shift. The worst setup slack at SS fell from +13.0 to +4.9 ps. The worst paths are now the engines'
round-state paths behind the fan-out tree of `in_stage2_q`, which were second at +15.2 ps in run 33.
The structure is the same, and the tree takes 427 ps against 414 ps, after the groups had taken 1.7%
of the sites and legalization had moved the functional cells. The worst hold endpoints at FF stay at the threshold swaps' aim of 8 ps. Clock-pin slew is
53.1 ps at TT (limit 60 ps), skew 182.2 ps at SS, static IR 1.81% (sign-off's ir check, an estimate
on the SRAMs' specification power) and 1.16% on the own full-load map.

Every target of the specification, with run 35's figures:

| Target (specification) | Limit | Measured | Met | Run, commit |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C | 1.0 GHz, 30 ps setup, 8 ps hold uncertainty | setup +4.9 / +144.2 / +212.9 ps at SS / TT / FF in func, +4,450 / +4,603 / +4,689 ps in shift; hold +12.5 / +13.1 / +8.2 ps in func and +12.2 / +12.9 / +8.2 ps in shift | yes | run 35, a9aabac |
| Clock tree | clock-pin slew at most 60 ps at TT (ASAP7) | 53.1 ps at TT (57.8 SS, 51.9 FF); mean insertion delay 472.2 / 348.2 / 278.1 ps, skew 182.2 / 142.5 / 119.9 ps at SS / TT / FF | yes | run 35, a9aabac |
| Port budgets | in 400, in_ready 450, out 500, out_ready 550 ps | constraints accepted by sign-off (sdc, constrained); every port register within 50 ps of the mean arrival, worst 23.1 / 22.7 / 24.7 ps at SS / TT / FF | yes | run 35, a9aabac |
| Starting utilization | 52% | 51.9% of the 48,187 um2 core L at the floorplan (layout check); routed functional cells 14,241.2 um2, spares 245.4 um2, macros 11,387 um2 | yes | run 35, a9aabac |
| SLVT share | at most 32% of cells | 0.14% of functional standard cells, no spare | yes | run 35, a9aabac |
| Flops behind clock gates | at least 92% | 99.97% of the 14,418 functional flops (the 220 spare flops have their clock pin on a tie net) | yes | run 35, a9aabac |
| Idle and quarter-load power | 15% and 40% of full load | 0.6% and 27.6% of full load, standard cells with the routed netlist's activity and extracted parasitics at TT (idle 0.20 mW, quarter 9.87 mW, full 35.77 mW, spare leakage included) | yes | run 35, a9aabac |
| SRAM enables in the idle run | none | none in the idle window of the routed netlist | yes | run 35, a9aabac |
| Static IR drop at full load | 2.4% (3% at 1.25 times the power) | sign-off's ir check 1.81% VDD, 1.66% VSS at 102.2 mW (estimate); own full-load map 1.16% VDD, 1.08% VSS | yes | run 35, a9aabac |
| Fragment in to line out | 32 cycles | 30 cycles (`FIGURE latency_cycles`, RTL and gate-level bench in sign-off) | yes | run 35, a9aabac |
| Throughput, 48-byte fragments | 49.77 Gb/s | 52.30 Gb/s (`FIGURE saturation_gbps`) | yes | run 35, a9aabac |
| Outline | at most 61,300 um2 (lock goal) | 61,299.3 um2: an L of 276.534 x 221.670 um with a 137.214 x 87.750 um notch | yes | run 35, a9aabac |
| Size | about 50,000 instances, ceiling 100,000 | sign-off's size check passes (93,135 synthesized cells); 96,630 routed functional standard cells, of which 3,291 are hold buffers, and 2,530 spare cells | yes | run 35, a9aabac |
| Spare cells (release 1.2) | 1 to 2% of standard-cell area, every functional cell within 25 um of a group, every spare pin accessible and tied | 1.69%, 20.25 um, 8,030 of 8,030 pins | yes | run 35, a9aabac |

The IR and power figures are estimates: the SRAMs have no power model and are counted at the
specification's 5 and 3 mW, and their timing views are typical-only, derated by 10% at every
corner, so every slack figure above rests on those estimated SRAM views as well.

What release 1.2 changed (runs 34 and 35; the specification, sections Spare cells and Metal-only
changes, has the derivations and the method):

- `flow/spares.tcl` places 23-cell spare groups after the scan chains and their `check_setup`, and
  before detailed placement: on a 20 um grid over the rows, along the centre line of the channels
  between SRAMs that the grid misses, and wherever a row point or a placed cell is beyond 21 um.
  Macros, halos, the notch and the channels are found by query.
- The logic spares, ties and tie nets are `dont_touch`; the spare flops are not (ODB-0370), so
  every stage report from detailed placement on audits the spares (none moved more than 5 um,
  resized, removed, clocked or connected), and `make spare-audit-faults` shows the audit naming
  four faults.
- The hold-buffer count, cell shares, layout check, scan shift simulation, clock tree figures and
  clock power by part count functional cells only and report the spares apart.
- `make spare-cells` and `make spare-access` measure the spares in `make signoff`, and
  `signoff/xdc.toml` has a fault that removes eight groups, which the check fails on its reach.
- `make handoff` also writes `xdc_spares.csv` (every spare with kind, place and group) and
  `xdc_checksums.txt` (SHA-256 of the final netlist and of the final DEF without its syntax lines),
  which identify this base for a later metal-only change.

Still open and known weaknesses:

- A spare term at the full 25 um reach costs a path about 110 ps at SS, not the 45 to 55 ps first
  estimated, so a change needs 150 ps of setup slack at SS on that path (the specification,
  section Spare cells). Paths with less slack need a cell change in the base layers.
- The pin access check judges each spare pin against its own cell and the tracks, as the router's
  pin access step does. It does not see neighbouring cells or obstructions: a copy of the final
  database with one group moved onto an SRAM (`tests/faults/spare_on_macro.py`) still passes. This
  fault stays in as a listed miss. The check fails on a database without spares.
- The method for a metal-only change is written and has not been run. The first change will run
  it, from this release's final database and its checksums.
- Run 35's clone moved from 61f95ee to a9aabac after the flow stages and before the sign-off that
  passed. A repeat of `make signoff` from a9aabac alone has not been run.
- Each stage's `global_connect` warns once for each `dont_touch` spare (ODB-0383, up to the
  message limit). The spares' supply pins are connected when they are made.
- Carried from release 1.1: the ECO and the threshold swaps time both corners in one session, so
  their port budgets count from one register for both; the designed tree's skew is 182.2 ps at SS,
  against 142.5 ps in run 23; the block clock's stop limit of one cycle has no margin and is
  checked only in the idle run. The ECO's route took one round of 15 min 37 s in run 35, against
  69 min 50 s for two rounds in run 33.

## Release 1.1

Release 1.1 is signed off at commit 3955633 and stays a signed-off release. Run 33 ran `make signoff SIGNOFF_ARGS=--record
THREADS=8` in a clean clone with an empty build folder and gave **SIGNOFF PASS**, with every project
check passing beside it, the release 1.1 targets included; `signoff run signoff/xdc.toml --release`
on the same build then gave **SIGNOFF PASS** under the release bars, with `signoff/pending` empty.
The clone moved forward twice while its build went on (from 01d3c2d to 93007ad and 3955633), each
time before the first stage whose inputs the new commit changes, so that every stage ran from a
commit whose inputs for it equal the release commit's (`runs/r33-release.rst`). A later `make signoff THREADS=8` from a clean checkout of 2f0e2dc alone, with an empty build folder, repeated it in 3 h 32 min with SIGNOFF PASS, `record` 23 of 23 and every figure of the table below equal, which closes the question of those moves. Each figure below is
from run 33.

| Target (specification) | Limit | Measured | Met | Run, commit |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C | 1.0 GHz, 30 ps setup, 8 ps hold uncertainty | setup +13.0 / +139.5 / +208.2 ps at SS / TT / FF in func, +4,438 / +4,595 / +4,683 ps in shift; hold +10.9 / +13.1 / +8.1 ps in func and +10.6 / +12.9 / +8.1 ps in shift at SS / TT / FF | yes | run 33, 3955633 |
| Clock tree | clock-pin slew at most 60 ps at TT (ASAP7) | 44.6 ps at TT (50.0 SS, 42.9 FF); mean insertion delay 470.0 / 346.2 / 276.3 ps, skew 188.6 / 146.1 / 122.3 ps at SS / TT / FF | yes | run 33, 3955633 |
| Port budgets | in 400, in_ready 450, out 500, out_ready 550 ps | constraints accepted by sign-off (sdc, constrained); every port register within 50 ps of the mean arrival, worst 24.0 / 23.9 / 25.4 ps at SS / TT / FF | yes | run 33, 3955633 |
| Starting utilization | 52% | 51.9% of the 48,187 um2 core L at the floorplan (layout check); routed standard cells 14,235.5 um2, macros 11,387 um2 | yes | run 33, 3955633 |
| SLVT share | at most 32% of cells | 0.09% of standard cells | yes | run 33, 3955633 |
| Flops behind clock gates | at least 92% | 99.97% | yes | run 33, 3955633 |
| Idle and quarter-load power | 15% and 40% of full load | 0.6% and 27.6% of full load, standard cells with the routed netlist's activity and extracted parasitics at TT (idle 0.20 mW, quarter 9.86 mW, full 35.74 mW) | yes | run 33, 3955633 |
| SRAM enables in the idle run | none | none in the idle window of the routed netlist | yes | run 33, 3955633 |
| Static IR drop at full load | 2.4% (3% at 1.25 times the power) | sign-off's ir check 1.81% VDD, 1.68% VSS at 102.2 mW (estimate); own full-load map 1.16% VDD, 1.14% VSS | yes | run 33, 3955633 |
| Fragment in to line out | 32 cycles | 30 cycles (`FIGURE latency_cycles`, RTL and gate-level bench in sign-off) | yes | run 33, 3955633 |
| Throughput, 48-byte fragments | 49.77 Gb/s | 52.30 Gb/s (`FIGURE saturation_gbps`) | yes | run 33, 3955633 |
| Outline | at most 61,300 um2 (lock goal) | 61,299.3 um2: an L of 276.534 x 221.670 um with a 137.214 x 87.750 um notch | yes | run 33, 3955633 |
| Size | about 50,000 instances, ceiling 100,000 | sign-off's size check passes; 96,572 routed standard cells, of which 3,223 are hold buffers | yes | run 33, 3955633 |

The release 1.1 targets, against release 1.0:

| Figure | Release 1.0 (run 23, 001f69d) | Release 1.1 (run 33, 3955633) | Target | Check |
|---|---|---|---|---|
| Hold buffers in the routed database | 13,324 (8,812 scan, 4,512 functional) | 3,223 (1,529 scan, 1,694 functional) | at most 5,000 | `make hold-buffers` |
| Mean insertion delay at SS, register and SRAM clock pins | 675.8 ps | 470.0 ps | at most 550 ps | `make clock-targets` |
| Worst port register from the mean at SS | 42.5 ps | 24.0 ps | at most 40 ps | `make clock-targets` |
| Clock-tree power at full load, sign-off's power check | 7.886 mW | 7.127 mW | below 7.886 mW | `make clock-power` |
| Standard-cell power at full load, workload check | 37.19 mW | 35.74 mW | below 37.19 mW | `make cell-power` |
| Standard-cell area, sign-off's `cell_area_um2` | 14,982.1 um2 | 14,235.5 um2 | at most 14,400 um2 | goal in `signoff/xdc.toml` |
| Flow's worst setup and hold slack against sign-off's, each corner | hold 10.4 ps apart at FF | 0.0 ps at every corner: setup +13.0 / +139.5 / +208.2 ps and hold +10.6 / +12.9 / +8.1 ps at SS / TT / FF in both | within 3 ps | `make flow-timing` |

The IR and power figures are estimates: the SRAMs have no power model and are counted at the
specification's 5 and 3 mW, and their timing views are typical-only, derated by 10% at every
corner.

What release 1.1 changed (runs 23b to 33; the specification has the derivations):

- The clock tree is designed by level: the clock mux, a buffer and the block gate beside the `clk`
  pin, a scripted trunk of four buffer levels to 61 taps with the engine gates at the tap level,
  buffer branches for the ingress gate and the ungated registers, and the tree builder only under
  each tap and gate. Clock nets run on M5 to M7 and are estimated there (runs 25 and 28).
- Hold is repaired once at the tree stage, with 15 ps to spare and the kit's hold delay cells
  (`HB1xp67` to `HB4xp67`), a margin derived from the measured drift of each class of endpoint
  (runs 27 to 29).
- The tree stage's input margin of -20 ps stayed in every later SDC, since OpenSTA keeps the lower
  of two minimum input delays on a port that counts from a reference pin. It is gone (run 23b).
- The final stage times each corner in a session of its own with the constraints read after the
  extraction, so its slack counts from the register nearest each corner's routed mean, as
  sign-off's does (run 31).
- The ECO repairs every hold miss at a scan input or an input, hold misses past 10 ps, setup
  misses past 15 ps, slew and capacitance misses at SS and port registers past 40 ps. Its
  detailed route keeps every wire that the change list does not touch (runs 32 and 33), and the
  analysis runs again on each routed result.
- The threshold swaps judge each round by timing brought up to date after their swaps (run 26).
- The final report no longer runs the platform's IR analysis, which assumes a 140 um bump pattern.
  IR is judged by sign-off's ir check and the own full-load map.
- The hand-off SDC is written for each mode and corner, each counting from that corner's own
  reference register.

Its open items and weaknesses that still apply are listed under release 1.2.

## Release 1.0

Release 1.0 is signed off and builds from commit 001f69d. Run 23 ran `make signoff` from a clean
checkout of that commit with an empty build folder and gave SIGNOFF PASS, and `signoff run
signoff/xdc.toml --release` on the same build passed as well. Its figures are in
`runs/r23-release.rst`: setup +7.7 ps at SS, hold +8.6 ps at FF, 107,793 standard cells of 14,982.1
um2, mean insertion delay 675.8 ps at SS, IR 1.81% and 37.19 mW at full load.

**RTL freeze** is declared at commit b69be3b, the last change to `rtl/` (the dispatcher's backlog
counts only valid slots, found by the power run of run 8). Any later RTL change needs a reason from
a report, a review or a failing test.

The hand-off views are built by `make handoff` after `make signoff`, in `build/handoff` (see the
integration notes, section Hand-off views); they are not committed.

## Using it

The test command is `make test` (what `.ci/run` calls). It lints the RTL, runs the model's
self-tests, runs `signoff run --only lock,design,bench,coverage,mutants`, builds the design through
detailed placement, runs `signoff run --early` on the placed database and holds it to the
floorplan and scan targets with `scripts/check_layout.py`, and shows the spare audit four faults.

| Command | What it does |
|---|---|
| `make test` | the continuous-integration checks above, about 20 minutes on 8 threads |
| `make signoff` | the flow to GDS, `signoff run signoff/xdc.toml` and every own check below on the final layout; fails if any of them fails |
| `make handoff` | after `make signoff`: GDS, database, LEF, Liberty and SPEF for the slow, typical and fast corners, netlists with and without physical cells, the SDC of each mode and corner, the list of spare cells and the base checksums in `build/handoff` |
| `make bench` | the eleven testbench runs in Verilator |
| `make engine-test`, `frontend-test`, `backend-test` | unit benches |
| `make model` | the two Murphi models (needs Debian's `rumur`; not run in CI) |
| `make cases` | regenerates `tests/cases` from the Python reference model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow stages, each saving its database in `build/flow/`; `eco` is the scripted ECO on the routed database (`flow/eco.tcl` writes a change list, and if it is not empty `flow/eco_apply.tcl` plays it on the router's database and the flow routes the touched nets with every other wire kept; then `flow/eco_swap.tcl`), and `final` finishes its result and times each corner in a session of its own (`flow/final_timing.tcl`) |
| `make adopt-keys` | records the stage keys for a `build/flow/` whose databases are trusted as built from the current inputs (each stage reruns only when the content of its inputs changes) |
| `scripts/clock_tree.sh DATABASE [SPEF_SS SPEF_TT SPEF_FF]` | insertion delay, skew, clock-pin slew and port registers against the mean at SS, TT and FF, and the latency of each gate level |
| `make ir`, `make power-sources` | early static IR at placement, and sign-off's bump feed points |
| `make scan-shift`, `reset-four-state`, `cell-shares`, `layout-final`, `hold-buffers` | the project's own checks of a database (default `build/flow/final.odb`) |
| `make spare-cells`, `spare-access`, `spare-picture` | the spare groups of a database: share, reach, kinds, tie nets and pin access, and a picture of the groups over the floorplan |
| `make spare-audit-faults` | the flow's spare audit shown four faults on the placed database (in `make test`) |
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
| `eco/` | metal-only changes: `eco/revision/` holds the set-aside REVISION change on the release 1.2 base (patch, edit list, base checksums, make targets that run at 90e99ef) |
| `runs/` | run table and run records |
