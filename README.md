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

![Routed yalu_seg, run r20: macros dark, cells grey, Metal5 blue, TopMetal1 supply straps orange](runs/route.png)

**Status: SIGNOFF PASS, release 1.5, not signed off.** The block counts
as signed off only when the sign-off command and every own check pass in
the same run, and the RC correlation does not (below). Release 1.5 is the
block of run r20, built by `make THREADS=12 signoff SIGNOFF_ARGS=--record`
from commit d737255 with an empty build folder. Every signal input of an
SRAM and every cell input that an SRAM output drives has an antenna diode
beside it, and the strict antenna check of the GDS, which counts the gates
and wire inside the SRAMs, finds no ratio over 220 (two nets stand at 201.9
and 200.7, against the technology LEF's limit of 200). Sign-off gave
SIGNOFF PASS with 29 checks passed, setup +0.200 ns and hold +0.057 ns on
extraction; the routed block read -0.153 ns before the ECO stage, which
repaired it in its first round. The stage margins, the hand-off read-backs
and their failure tests (9 of 9), and every own check but the RC
correlation passed. The RC correlation misses both halves, with Metal2
+70.5%, Metal4 -6.3% and TopMetal1 +5.5% against extraction and 1 of the
500 worst endpoints beyond 0.25 ns (0.381 ns). It stays in
`signoff/pending`. No ECO patch or metal change exists outside the flow,
since the ECO stage is a stage of every run.

The outline is fixed from the frozen RTL's synthesis: core 2,117.76 x
1,326.78 um, die 2,137.92 x 1,349.46 um, die area 2,885,038 um2
(Yalu-SEG specification, section 15). RTL freeze is declared at commit
366788a, and the RTL changes since are listed there with their reasons.


## Targets and results

The specification's targets are compared below with the measured figures of
run r20 and its sign-off run (the figures in `runs/signoff.csv`). Slacks
are at the slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns setup
uncertainty unless a row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup after placement | at least +0.45 ns | +0.505 ns | r20, stage margin |
| Setup after clock tree | at least +0.25 ns | +0.351 ns | r20, stage margin |
| Setup after routing, extracted | at least 0 ns | +0.200 ns, every corner and mode (-0.153 ns before the ECO stage) | r20, signoff slack |
| Hold after routing, every corner | at least 0 ns | +0.057 ns at the fast corner, both modes | r20, signoff slack |
| Hold after clock tree, slow and fast | at least 0 ns | +0.240 and +0.099 ns | r20, clock-tree stage |
| Pixel and ready registers | within 0.15 ns of the mean arrival | within 0.039 ns (slow) and 0.029 ns (typical) on the routed block | r20, make clock-report |
| Port registers (sign-off) | within 0.5 ns of the mean | `clk` port registers within 0.181 ns (slow, func and shift), `pclk` within 0.125 ns | r20, signoff clocks |
| SRAM clock branch | about 0.5 ns early | 0.562 ns early (slow), 0.372 ns (typical) | r20, make clock-report |
| Clock skew and insertion, clk | none | skew 0.429 ns, mean insertion 2.255 ns over 6,729 registers (slow) | r20, make clock-report |
| Clock pin slew | 150 ps at the typical corner | 46.7 ps at the worst pin, none over | r20, make clock-report and signoff clocks |
| Utilization | 52% at the start | 52.9% at the floorplan, 64.0% routed | r20, make check-floorplan and make clock-report |
| Instances | planned 45,000, sign-off ceiling 67,500 | 47,979 cells and 9 macros at LABELS=128 (7,012 flops) | r20, synthesis |
| Throughput | at most 576 cycles a line | 576 (bench_line_cycles); inspection-frame limits at LABELS 128 to 255 in measurement m1 | r20, signoff bench; m1 |
| Bench, gate-level runs | all runs pass | 16 of 16 bench items, 24 of 24 on the synthesized and final netlists | r20, signoff bench and gatesim |
| Coverage | 90% lines and branches | 99.2% lines, 98.9% branches | r20, signoff coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, control 19 of 20 (survivor 111, below) | r20, signoff mutants |
| Equivalence, RTL match, crossings | pass | pass: 7,012 registers proved against synthesis, 600 crossings in listed schemes | r20, signoff equiv, rtl and crossings |
| Slew, capacitance, fanout, port buffers | Liberty limits, a buffer at every port | pass, 19 of 19 items | r20, signoff electrical |
| Static IR drop | 3% per rail | 0.078% on VDD, 0.097% on VSS (typical power, an estimate) | r20, signoff ir |
| LVS | no error | pass (the kit's SRAMs as black boxes) | r20, signoff lvs |
| DRC | no violation | pass, 862 rules (density not checked, the kit's SRAMs as black boxes) | r20, signoff drc |
| Antenna, router and sign-off | technology LEF's ratios | no antenna net after the route and ECO stages; sign-off's antenna check 1 of 1 | r20, routing report and signoff antenna |
| Antenna on the GDS, with the gates and wire inside the SRAMs (own check) | technology LEF's 200; a ratio up to 220 stands, as the deck approximates | none over 220; two nets stand, at 201.9 (Metal4) and 200.7 (Metal5) | r20, make gds-antenna |
| Power, workload | none | 37.0 mW (typical corner, an estimate) | r20, signoff power |
| Scan shift, every chain | pattern through all 8 chains | pass, 7,012 flops on 8 chains; three broken copies caught | r20, make scan-sim |
| Control outputs after reset | never unknown (four-state) | pass: 22,165 checks, none unknown; a missing reset caught | r20, make four-state |
| Reset paths to the map SRAM | timed at every corner | 76 pins, setup +1.336 ns (slow), hold +0.551 ns (fast) | r20, make reset-paths |
| Pin registers at their pins | within 90 um (own limit) | 946 registers, 72.7 um worst | r20, make check-floorplan on the final database |
| Layer RC correlation | 5% per layer, 0.25 ns on 500 endpoints | Metal2 +70.5% (pin stubs), Metal4 -6.3%, TopMetal1 +5.5%; 1 endpoint beyond 0.25 ns, 0.381 ns (both missed, pending) | r20, make rc-correlation |

The own checks of `make signoff` after the sign-off command (stage
margins, scan shift, four-state, clock report at the slow and typical
corners, reset paths, check-floorplan, RC correlation, port paths, power
parts and the strict antenna check of the GDS) and `make
integration-tables` were read on run r20's build folder (run record r19,
section 5).

## Closed and open

Closed:

- Setup and hold on extraction at every corner and in both modes (+0.200 ns
  and +0.057 ns). Slew is held to 0.5 ns at placement, after the tree and
  on global routes. The routed block reads -0.153 ns on extraction; the
  ECO stage (on by default) repairs it in its first round (70 cells added,
  resized or moved) and finds nothing left in its second. Its setup repair
  swaps no inputs, estimates the nets that it changes from their global
  routes and reads the extraction back after each pass.
- Antenna ratios on the GDS with the gates and wire inside the SRAMs. The
  router's check and sign-off's see an SRAM only through its abstract and
  count a net as protected at every layer once a diode joins it anywhere.
  Each SRAM signal input and each cell input that an SRAM output drives
  now has a diode of its own within reach (2,758 pins, the farthest diode
  112.6 um from its pin, a macro pin), placed right after the pin
  registers and moved to the pin's new net whenever repair buffers it; the
  route and ECO stages stop if a pin is left without one. The strict
  check (`make gds-antenna`), a run-time copy of the kit's antenna deck in
  which a diode or driver counts only from the layer that joins it, finds
  no ratio over 220 on r20's GDS; on release 1.4's GDS it finds gates
  inside u_lbl1's macro at 225.1 on Metal3 (run record r19).
- Fixed pin registers that a repair sizes up in place: every legalization
  frees the cells over a fixed cell and fixes them again where they land,
  so the route stage ends with a clean placement check and no antenna net
  (34 and 0 over its repair rounds in r20), with or without the ECO
  stage.
- Clock-pin slew: 46.7 ps at the worst pin at the typical corner, none
  over 150 ps, from clock gate groups split at gaps wider than 150 um and
  leaf repeaters at the tree builder's 200 um.
- Capacitance: repair on global routes keeps a 20% capacitance margin,
  because global routes read the nets across the macro rows short, and the
  ECO stage sizes up any driver that extraction still finds over its limit.
- Port skew: the record port logic hangs on a clock branch of its own from
  the clock pin, delayed to the register mean (Yalu-SEG specification,
  section 10), so the record registers lie within 0.181 ns of the mean.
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
  that the estimate on global routes itself uses. Metal2 reads +70.5%,
  because the estimate gives every pin a stub to its gcell centre
  (3.71 um a cell pin) and the layer table divides Metal2 by its routed
  length. Metal4 reads -6.3% and TopMetal1 +5.5% (52 mm of signal wire),
  and the other layers are within 2.1%. On the 500 worst setup endpoints
  before the ECO the estimate's slack lies 0.054 ns above extraction on
  average, and 1 differs by more than 0.25 ns (0.381 ns).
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
  repair rounds leave (none in r20) and on any SRAM pin left without a
  diode (none in r20).
- On the strict antenna check, two nets stand over the technology LEF's
  200 within the 220 that the check allows: the inputs of `_68772_`
  (sg13g2_mux2_1) at 201.9 on Metal4 and of `_75868_` (sg13g2_o21ai_1) at
  200.7 on Metal5. No SRAM pin lies on the nets of their inputs, and the
  router's own check passes both.

The block is one flat level, so no flat timing across levels is needed.

## Release 1.5

Release 1.5 is the commit tagged `v1.5`. Its block is run r20. The flow
ran at twelve threads with

    make THREADS=12 signoff SIGNOFF_ARGS=--record

from commit d737255 with an empty build folder, so every stage from
synthesis on ran. Sign-off (`signoff run signoff/yalu_seg.toml -j 12
--record`, excerpt in runs/excerpts/r20_signoff.txt, figures in
runs/signoff.csv) gave SIGNOFF PASS with 29 checks passed and none open.
The stage margins were met (+0.505, +0.351 and +0.200 ns), the strict
antenna check of the GDS passed (runs/excerpts/r20_gds_antenna.txt), and
the RC correlation misses both halves (pending). The final database has
sha256 67fec23c...65219a. The tag differs from d737255 in documents and in
two comments of the ECO stage, and the ECO stage run again at the tag wrote
a database with the same sha256. The run record
(runs/r19_macro_diodes.rst) gives the details; run r19 built the same flow
first and was not kept.

Releases 1.4 (tag `v1.4`, run r18), 1.3 (tag `v1.3`, run r15), 1.2 (tag
`v1.2`, run r14), 1.1 (tag `v1.1`, run r12) and 1.0 (tag `v1.0`, run
r11) are superseded. Release 1.4's GDS breaks the antenna ratio at gates
inside u_lbl1's macro (225.1 on Metal3 on the strict check).

## Flow deliverables

Each deliverable below is built from committed files by the command given.

| Deliverable | Where | Rebuilt by |
|---|---|---|
| Technology set-up: kit views, don't-use list with a reason for each cell, clock-tree buffers (`sg13g2_buf_2/4/8`, root `buf_16`, for Liberty's fanout limit of 8), hold cells (delay cells and `buf_1/2`, kept from synthesis and setup repair), tie cells, fill cells (no decap after routing, which breaks spacing), tracks and layer adjustments | generator `flow/tech/make_tech.tcl`, output `build/tech/tech.tcl` | `make tech` |
| Layer RC table of this block (per-layer R and C, per-corner scaling, via R, estimate before global routing, pin access wire) | `flow/yalu_seg/layer_rc.tcl`, generated by `flow/reports/rc_correlation.tcl` | `make layer-rc RC_RUN=... RC_COMMIT=...` on a routed and signed-off build |
| RC correlation record (per-layer table and endpoint comparison) | `runs/excerpts/r20_rc_correlation.txt`, `runs/r19_macro_diodes.rst` | `make rc-correlation` |
| Estimate against extraction on the same paths, net capacitance by region | `runs/r14_estimate_density.rst`, scripts in `runs/r14_estimate/` | `runs/r14_estimate/sessions.tcl` and `compare.py` on a routed build |
| Hand-off views: GDS with the kit's cells and SRAMs merged, netlist with and without supply pins, LEF abstract, Liberty and SPEF for the slow, typical and fast corners, SDC for `func` and `shift` standing alone, each read back, and the Liberty model's port slacks against the flat block | `build/yalu_seg/handoff/` | `make handoff` (and `make handoff-fails`) |
| Strict antenna check of the GDS, with the gates and wire inside the SRAMs, and its cases | `flow/reports/gds_antenna.py` (run-time copy of the kit's antenna deck under `build/`); case generator `tests/cases/antenna/make_cases.py` (GDS under `build/`) | `make gds-antenna`, `make gds-antenna-cases` |
| Integration notes and the generators of their tables (outline, pins, grid, clocks, chains, parasitics from the final database; worst port paths and power by part from sign-off's folder) | `doc/integration.rst`, `flow/reports/integration_tables.tcl`, `flow/reports/port_paths.py`, `flow/reports/power_parts.py` | `make integration-tables INTEGRATION_RUN=...`, `make port-paths`, `make power-parts` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and the generator of the test cases |
| `tests/cases/` | test cases written by the model, and the generator of the antenna check's cases (generated, do not edit) |
| `tests/` | own checks: CI steps, floorplan check, scan shift and four-state simulations, failure tests of the own checks |
| `flow/reports/` | clock report, reset paths to the map SRAM, layer RC correlation and table generator, stage margins, strict antenna check of the GDS, integration tables, port paths and power by part |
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
model, runs `signoff run signoff/yalu_seg.toml --only
lock,design,bench,coverage,mutants`, takes the flow through global placement
(synthesis, floorplan with scan swap and grid, global placement with scan
stitching), runs `signoff run --early` on the placed database, holds it to
the floorplan and scan targets (`make check-floorplan`), runs the four-state
simulation (`make four-state`) and holds the strict antenna check to its
cases (`make gds-antenna-cases`).

Other targets:

| Target | Result |
|---|---|
| `make synth` | netlist in `build/yalu_seg/synth/yalu_seg.v` |
| `make place` | placed database `build/yalu_seg/place.odb`, picture in `build/yalu_seg/reports/place/` |
| `make cts`, `make route`, `make finish` | clock tree, routing, final database, DEF, netlist, GDS and routed picture |
| `make ECO=0 finish` | the same without the ECO stage between routing and finish (on by default) |
| `make handoff` | hand-off views in `build/yalu_seg/handoff/`, each read back |
| `make signoff` | the whole flow from a clean checkout, the hand-off views, a full `signoff run` and the own checks (stage margins, scan shift, four-state, clock report at the slow and typical corners, reset paths, check-floorplan on the final database, RC correlation), the port path and power tables of the integration notes, then the strict antenna check of the final GDS |
| `make gds-antenna` | the strict antenna check of `build/yalu_seg/final.gds` (over half an hour), then its cases |
| `make layer-rc` | the block's layer RC table from a routed, signed-off build |
| `make port-paths`, `make power-parts` | the worst port paths and the power by part of the integration notes, from sign-off's folder, each with its failure test |
| `make cases` | regenerates `tests/cases/` from the model |
| `python3 runs/frames/measure.py` | line periods of inspection frames at several label capacities (measurement m1), in `build/frames` |

`THREADS` pins the thread count of every OpenROAD run (default 4); runs
repeat exactly only at a fixed count. `build/` is a plain folder in a fresh
checkout; stages are redone when the content of their inputs changes.
