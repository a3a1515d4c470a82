# Yalu-SEG

Yalu-SEG is the hysteresis defect segmenter of one sensor tap of a darkfield
wafer inspector's detection ASIC. It takes four 8-bit difference magnitudes a
clock, classifies each pixel against its column's low and high thresholds,
labels 8-connected components in a single pass, keeps one 128-bit attribute
record per component and emits, at each line end, every closed component that
holds a seed and meets the minimum area, on a 64-bit AXI4-Stream output. An
APB slave on its own clock loads the threshold map and reads the counters. The
block is one flat level, `yalu_seg`, in IHP SG13G2 with nine kit SRAMs, at
115 MHz.

![Routed yalu_seg, run r18: macros dark, cells grey, Metal5 blue, TopMetal1 supply straps orange](runs/route.png)

**Status: SIGNOFF PASS, release 1.4, not signed off.** The block counts
as signed off only when the sign-off command and every own check pass in
the same run, and the RC correlation does not (below). Release 1.4 is the
block of run r18, built by `make THREADS=12 signoff SIGNOFF_ARGS=--record`
in a fresh clone of e907511 with an empty build folder. It writes every
beat's labels within seven cycles outside the four listed cases and keeps
the counter snapshots stable at a `clk` reset (Yalu-SEG specification,
section 15). Sign-off gave SIGNOFF PASS with 29 checks passed, setup
+0.051 ns and hold +0.021 ns on extraction, and the ECO stage found
nothing to repair. The stage margins, the hand-off read-backs and their
failure tests (9 of 9), and every own check but the RC correlation
passed. The RC correlation misses both halves: Metal2 +73.3% and Metal4
-6.0% against extraction, and 15 of the 500 worst endpoints beyond
0.25 ns (largest 0.422 ns). It stays in `signoff/pending`. No ECO patch or
metal change exists outside the flow, since the ECO stage is a stage of
every run.

The outline is fixed from the frozen RTL's synthesis: core 2,117.76 x
1,326.78 um, die 2,137.92 x 1,349.46 um, die area 2,885,038 um2
(Yalu-SEG specification, section 15). RTL freeze is declared at commit
366788a, and the RTL changes since are listed there with their reasons.


## Targets and results

The specification's targets are compared below with the measured figures of
run r18 and its sign-off run (the figures in `runs/signoff.csv`). Slacks
are at the slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns setup
uncertainty unless a row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup after placement | at least +0.45 ns | +0.525 ns | r18, stage margin |
| Setup after clock tree | at least +0.25 ns | +0.304 ns | r18, stage margin |
| Setup after routing, extracted | at least 0 ns | +0.051 ns, every corner and mode | r18, signoff slack |
| Hold after routing, every corner | at least 0 ns | +0.021 ns at the fast corner, both modes | r18, signoff slack |
| Hold after clock tree, slow and fast | at least 0 ns | +0.188 and +0.098 ns | r18, clock-tree stage |
| Pixel and ready registers | within 0.15 ns of the mean arrival | within 0.011 ns (slow) and 0.015 ns (typical) on the routed block | r18, make clock-report |
| Port registers (sign-off) | within 0.5 ns of the mean | `clk` port registers within 0.162 ns (slow, func; 0.173 ns in shift), `pclk` within 0.132 ns | r18, signoff clocks |
| SRAM clock branch | about 0.5 ns early | 0.605 ns early (slow), 0.397 ns (typical) | r18, make clock-report |
| Clock skew and insertion, clk | none | skew 0.444 ns, mean insertion 2.279 ns over 6,729 registers (slow) | r18, make clock-report |
| Clock pin slew | 150 ps at the typical corner | 53.8 ps at the worst pin, none over | r18, make clock-report and signoff clocks |
| Utilization | 52% at the start | 52.9% at the floorplan, 63.3% routed | r18, make check-floorplan and make clock-report |
| Instances | planned 45,000, sign-off ceiling 67,500 | 47,979 cells and 9 macros at LABELS=128 (7,012 flops) | r18, synthesis |
| Throughput | at most 576 cycles a line | 576 (bench_line_cycles); inspection-frame limits at LABELS 128 to 255 in measurement m1 | r18, signoff bench; m1 |
| Bench, gate-level runs | all runs pass | 16 of 16 bench items, 24 of 24 on the synthesized and final netlists | r18, signoff bench and gatesim |
| Coverage | 90% lines and branches | 99.2% lines, 98.9% branches | r18, signoff coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, control 19 of 20 (survivor 111, below) | r18, signoff mutants |
| Equivalence, RTL match, crossings | pass | pass: 7,012 registers proved against synthesis, 600 crossings in listed schemes | r18, signoff equiv, rtl and crossings |
| Slew, capacitance, fanout, port buffers | Liberty limits, a buffer at every port | pass, 19 of 19 items | r18, signoff electrical |
| Static IR drop | 3% per rail | 0.079% on VDD, 0.072% on VSS (typical power, an estimate) | r18, signoff ir |
| LVS | no error | pass (the kit's SRAMs as black boxes) | r18, signoff lvs |
| DRC | no violation | pass, 862 rules (density not checked, the kit's SRAMs as black boxes) | r18, signoff drc |
| Power, workload | none | 35.9 mW (typical corner, an estimate) | r18, signoff power |
| Scan shift, every chain | pattern through all 8 chains | pass, 7,012 flops on 8 chains; three broken copies caught | r18, make scan-sim |
| Control outputs after reset | never unknown (four-state) | pass: 22,165 checks, none unknown; a missing reset caught | r18, make four-state |
| Reset paths to the map SRAM | timed at every corner | 76 pins, setup +1.506 ns (slow), hold +0.516 ns (fast) | r18, make reset-paths |
| Pin registers at their pins | within 90 um (own limit) | 946 registers, 72.7 um worst | r18, make check-floorplan on the final database |
| Layer RC correlation | 5% per layer, 0.25 ns on 500 endpoints | Metal2 +73.3% (pin stubs), Metal4 -6.0%; 15 endpoints beyond 0.25 ns, largest 0.422 ns (both missed, pending) | r18, make rc-correlation |

The own checks of `make signoff` after the sign-off command (stage
margins, scan shift, four-state, clock report at the slow and typical
corners, reset paths, check-floorplan, RC correlation, port paths and power
parts) and `make integration-tables` were read on r18's database, rebuilt
from an empty build folder with identical stage figures (run record r18,
section 4).

## Closed and open

Closed:

- Setup and hold on extraction at every corner and in both modes, met
  straight from routing (+0.051 ns and +0.021 ns). Slew is held to 0.5 ns
  at placement, after the tree and on global routes. The ECO stage (on by
  default) finds nothing to repair in its first round. Its setup repair
  swaps no inputs, estimates the nets that it changes from their global
  routes and reads the extraction back after each pass.
- Fixed pin registers that a repair sizes up in place: every legalization
  frees the cells over a fixed cell and fixes them again where they land,
  so the route stage ends with a clean placement check and no antenna net
  (36, 1 and 0 over its repair rounds in r18), with or without the ECO
  stage.
- Clock-pin slew: 53.8 ps at the worst pin at the typical corner, none
  over 150 ps, from clock gate groups split at gaps wider than 150 um and
  leaf repeaters at the tree builder's 200 um.
- Capacitance: repair on global routes keeps a 20% capacitance margin,
  because global routes read the nets across the macro rows short, and the
  ECO stage sizes up any driver that extraction still finds over its limit.
- Port skew: the record port logic hangs on a clock branch of its own from
  the clock pin, delayed to the register mean (Yalu-SEG specification,
  section 10), so the record registers lie within 0.162 ns of the mean.
- `make check-floorplan` traces scan chains through the hold repair's delay
  cells too, so it judges the final database (42 of 42, all 7,012 flops
  traced) and runs there within `make signoff`.
- The hand-off SDC ends with a line that counts its command lines, and the
  read-back rejects a copy cut at a command boundary (`make
  handoff-fails`, 9 of 9).
- The block's own layer RC table (`make layer-rc`), the registered
  attribute SRAM inputs (design review rows 36 to 40), pin registers at
  their pins, port buffers, clock-gate copies, trunk leaf buffers, the
  hand-off views and the integration notes, and the exceptions listed with
  their endpoint counts and reasons (Yalu-SEG specification, section 11).

Open, each in `signoff/pending` with its figure and cause where sign-off
or an own check judges it:

- The RC correlation, both halves. Each layer is judged on the lengths
  that the estimate on global routes itself uses. Metal2 reads +73.3%,
  because the estimate gives every pin a stub to its gcell centre
  (3.72 um a cell pin) and the layer table divides Metal2 by its routed
  length; Metal4 reads -6.0%, and the other layers are within 2.5%. On the
  500 worst setup endpoints before the ECO the estimate's slack lies
  0.120 ns below extraction on average, and 15 differ by more than 0.25 ns
  (largest 0.422 ns).
  Long nets extract -23% to +11% against the table by region, from
  coupling that a table per layer cannot see, so with one capacitance a
  micron for each layer the two halves cannot both be met on this block
  (run records r14 estimate analysis, r15 and r16). `make signoff` ends
  with a failed status for this item alone.
- The seven-cycle label-write limit is not held in four cases that the
  review table lists (rows 12 to 15), and once the label table is full the
  timing of the input and the output decides which runs take the overflow
  label (Yalu-SEG specification, section 3).
- Control mutant 111 survives (review row 28, which cannot change a port).
  Sign-off sets such a mutant aside when it changes only an SRAM's pins
  while idle, but its proof for it did not finish, so it stays a
  survivor. Review row 26 (65,536 lines) is not forced by the bench. The
  case that kills mutant 25 assumes the allocation order of free labels
  and does not check it.
- The workload run and the committed cases run at `LABELS` 128 only. The
  inspection-frame close limit at larger capacities (Yalu-SEG
  specification, section 1) rests on measurement m1, not on a bench run.
- The hand-off Liberty model carries no OCV derate (`write_timing_model`
  leaves it out) and reads port setup better than the flat block
  (Yalu-SEG integration notes, section 8).
- With `ECO=0`, the route stage still stops on any antenna net that its
  repair rounds leave (none in r18).

The block is one flat level, so no flat timing across levels is needed.

## Release 1.4

Release 1.4 is the commit tagged `v1.4`. Its block is run r18. The flow
ran at twelve threads with

    make THREADS=12 signoff SIGNOFF_ARGS=--record

in a fresh clone of e907511 with an empty build folder, so every stage
from synthesis on ran. Sign-off (`signoff run signoff/yalu_seg.toml -j 12
--record`, excerpt in runs/excerpts/r18_signoff.txt, figures in
runs/signoff.csv) gave SIGNOFF PASS with 29 checks passed and none open.
The stage margins were met (+0.525, +0.304 and +0.051 ns), and the RC
correlation misses both halves (pending). The run record
(runs/r18_label_latency.rst) gives the details, and section 4 of it the
rebuild of the same database on which the own checks and the tables of
the integration notes were read. At the tag `v1.4`, `runs/signoff.csv`
still holds run r15's figures, so a sign-off run there without `--record`
fails the record check; the head of main holds r18's.

Releases 1.3 (tag `v1.3`, run r15), 1.2 (tag `v1.2`, run r14), 1.1 (tag
`v1.1`, run r12) and 1.0 (tag `v1.0`, run r11) are superseded.

## Flow deliverables

Each deliverable below is built from committed files by the command given.

| Deliverable | Where | Rebuilt by |
|---|---|---|
| Technology set-up: kit views, don't-use list with a reason for each cell, clock-tree buffers (`sg13g2_buf_2/4/8`, root `buf_16`, for Liberty's fanout limit of 8), hold cells (delay cells and `buf_1/2`, kept from synthesis and setup repair), tie cells, fill cells (no decap after routing, which breaks spacing), tracks and layer adjustments | generator `flow/tech/make_tech.tcl`, output `build/tech/tech.tcl` | `make tech` |
| Layer RC table of this block (per-layer R and C, per-corner scaling, via R, estimate before global routing, pin access wire) | `flow/yalu_seg/layer_rc.tcl`, generated by `flow/reports/rc_correlation.tcl` | `make layer-rc RC_RUN=... RC_COMMIT=...` on a routed and signed-off build |
| RC correlation record (per-layer table and endpoint comparison) | `runs/excerpts/r18_rc_correlation.txt`, `runs/r18_label_latency.rst` | `make rc-correlation` |
| Estimate against extraction on the same paths, net capacitance by region | `runs/r14_estimate_density.rst`, scripts in `runs/r14_estimate/` | `runs/r14_estimate/sessions.tcl` and `compare.py` on a routed build |
| Hand-off views: GDS with the kit's cells and SRAMs merged, netlist with and without supply pins, LEF abstract, Liberty and SPEF for the slow, typical and fast corners, SDC for `func` and `shift` standing alone, each read back, and the Liberty model's port slacks against the flat block | `build/yalu_seg/handoff/` | `make handoff` (and `make handoff-fails`) |
| Integration notes and the generators of their tables (outline, pins, grid, clocks, chains, parasitics from the final database; worst port paths and power by part from sign-off's folder) | `doc/integration.rst`, `flow/reports/integration_tables.tcl`, `flow/reports/port_paths.py`, `flow/reports/power_parts.py` | `make integration-tables INTEGRATION_RUN=...`, `make port-paths`, `make power-parts` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and the generator of the test cases |
| `tests/cases/` | test cases written by the model (generated, do not edit) |
| `tests/` | own checks: CI steps, floorplan check, scan shift and four-state simulations, failure tests of the own checks |
| `flow/reports/` | clock report, reset paths to the map SRAM, layer RC correlation and table generator, stage margins, integration tables, port paths and power by part |
| `flow/handoff/` | hand-off views and their read-backs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the Tcl flow: technology set-up, synthesis, floorplan, grid, placement, clock tree, routing, finish |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | runs table, run records, sign-off figures, report excerpts, layout pictures |

## Tools

The project needs these tools on the machine: `signoff` (the sign-off
command, which judges every level), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make, and the IHP
SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. The flow reads the kit's views in
place and writes every run-time copy under `build/`.

## Use

The test command, run by CI:

    make ci

It runs the model's self-checks and compares the committed cases with the
model, runs `signoff run signoff/yalu_seg.toml --only lock,design,bench,mutants`,
takes the flow through global placement (synthesis, floorplan with scan swap
and grid, global placement with scan stitching), runs `signoff run --early` on
the placed database, holds it to the floorplan and scan targets
(`make check-floorplan`) and runs the four-state simulation
(`make four-state`).

Other targets:

| Target | Result |
|---|---|
| `make synth` | netlist in `build/yalu_seg/synth/yalu_seg.v` |
| `make place` | placed database `build/yalu_seg/place.odb`, picture in `build/yalu_seg/reports/place/` |
| `make cts`, `make route`, `make finish` | clock tree, routing, final database, DEF, netlist, GDS and routed picture |
| `make ECO=0 finish` | the same without the ECO stage between routing and finish (on by default) |
| `make handoff` | hand-off views in `build/yalu_seg/handoff/`, each read back |
| `make signoff` | the whole flow from a clean checkout, the hand-off views, a full `signoff run` and the own checks (stage margins, scan shift, four-state, clock report at the slow and typical corners, reset paths, check-floorplan on the final database, RC correlation), then the port path and power tables of the integration notes |
| `make layer-rc` | the block's layer RC table from a routed, signed-off build |
| `make port-paths`, `make power-parts` | the worst port paths and the power by part of the integration notes, from sign-off's folder, each with its failure test |
| `make cases` | regenerates `tests/cases/` from the model |
| `python3 runs/frames/measure.py` | line periods of inspection frames at several label capacities (measurement m1), in `build/frames` |

`THREADS` pins the thread count of every OpenROAD run (default 4); runs
repeat exactly only at a fixed count. `build/` is a plain folder in a fresh
checkout; stages are redone when the content of their inputs changes.
