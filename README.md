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

![Routed yalu_seg, run r12: macros dark, cells grey, Metal5 blue, TopMetal1 supply straps orange](runs/route.png)

**Status: not signed off.** Release 1.1 (section below) is the block of run
r12: routed with no DRC violation and no antenna net, LVS and DRC clean,
with setup and hold met on extraction at every corner and no electrical
violation. Sign-off leaves one check open, clock slew at five register
clock pins at the typical corner (189.7 ps against 150 ps). That item and
the RC correlation stand in the release's `signoff/pending` with their
figures and causes.

The flow at the head of main gives run r13 (section below). Its new clock
gate groups and leaf repeaters close the clock slew (57.8 ps, no pin over 150 ps at the
typical corner), and its layer RC table meets the per-layer correlation,
but its ECO stage ends with setup at -0.222 ns, so r13 is recorded and not
released. The head's `signoff/pending` lists what r13 leaves open.

The outline is fixed from the frozen RTL's synthesis: core 2,117.76 x
1,326.78 um, die 2,137.92 x 1,349.46 um, die area 2,885,038 um2
(Yalu-SEG specification, section 15). RTL freeze is declared at commit
366788a, and the RTL changes since are listed there with their reasons.


## Targets and results

The specification's targets are compared below with the measured figures of
run r12 (built from an empty `build/` in a clean checkout at eight threads,
with the route stage's tail and the later steps at commit b5bb3f4; see the
run record). Slacks are at the slow corner (1.08 V, 125 C) with 5% OCV and
0.26 ns setup uncertainty unless a row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup after placement | at least +0.45 ns | +0.506 ns | r12 |
| Setup after clock tree | at least +0.25 ns | +0.306 ns | r12 |
| Setup after routing, extracted | at least 0 ns | +0.012 ns, every corner and mode | r12, signoff slack |
| Hold after routing, every corner | at least 0 ns | +0.027 ns at the worst corner | r12, signoff slack |
| Hold after clock tree, slow and fast | at least 0 ns | +0.232 and +0.100 ns | r12 |
| Pixel and ready registers | within 0.15 ns of the mean arrival | within 0.023 ns (slow) and 0.007 ns (typical) on the routed block | r12, make clock-report |
| Port registers (sign-off) | within 0.5 ns of the mean | record registers within 0.132 ns (slow), pixel within 0.023 ns | r12, make clock-report and signoff clocks |
| SRAM clock branch | about 0.5 ns early | 0.497 ns early (slow), 0.316 ns (typical) | r12, make clock-report |
| Clock skew and insertion, clk | none | skew 1.187 ns, mean insertion 2.103 ns over 6,730 registers (slow) | r12, make clock-report |
| Clock pin slew | 150 ps at the typical corner | 189.7 ps at 5 pins (missed, pending) | r12, signoff clocks |
| Utilization | 52% at the start | 52.0% at the floorplan, 61.4% routed | r12 |
| Outline | 1.6:1 rectangle, die area at most 2,885,100 um2 | 2,117.76 x 1,326.78 um core, die area 2,885,038 um2 | floorplan of the frozen RTL |
| Instances | planned 45,000, sign-off ceiling 67,500 | 45,146 at LABELS=128 (7,013 flops) | r12, signoff size |
| Throughput | at most 576 cycles a line | 576 (bench_line_cycles) | r12, signoff bench |
| Bench, gate-level runs | all runs pass | 12 of 12 runs (16 items), on RTL and both netlists (24 items) | r12, signoff bench and gatesim |
| Coverage | 90% lines and branches | pass, 3 of 3 items (percentages not copied for r12) | r12, signoff coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (survivor 109, below) | r12, signoff mutants |
| Equivalence, RTL match, crossings | pass | pass | r12, signoff |
| Slew, capacitance, fanout, port buffers | Liberty limits, a buffer at every port | pass | r12, signoff electrical |
| Static IR drop | 3% per rail | pass | r12, signoff ir |
| LVS | no error | pass (the kit's SRAMs as black boxes) | r12, signoff lvs |
| DRC | no violation | pass | r12, signoff drc |
| Power, workload | none | 36.7 mW (typical corner, an estimate) | r12, signoff power |
| Scan shift, every chain | pattern through all 8 chains | pass, 7,013 flops on 8 chains | r12, make scan-sim |
| Control outputs after reset | never unknown (four-state) | pass: 22,168 checks, none unknown | r12, make four-state |
| Reset paths to the map SRAM | timed at every corner | 76 pins, setup +3.947 ns, hold +0.575 ns | r12, make reset-paths |
| Pin registers at their pins | within 90 um (own limit) | 946 registers, 72.7 um worst | r12, make check-floorplan |
| Layer RC correlation | 5% per layer, 0.25 ns on 500 endpoints | Metal2 to Metal5 within 4.8%, TopMetal1 -12.3%; mean -0.143 ns, 83 endpoints beyond 0.25 ns (missed, pending) | r12, make rc-correlation |

## Closed and open

Closed, each against run r12 unless stated:

- Setup and hold on extraction at every corner and in both modes. The ECO
  stage (on by default) repairs on an extraction of the routed block in up
  to three rounds and routes its changes clean. Its new and resized cells
  get a free site on either side, which removed the Metal1 pin markers of
  r11, and its setup repair aims 0.2 ns past the margin for what routing
  takes back. In r12 its first round took setup from -0.161 to +0.012 ns
  and hold from -0.667 to +0.027 ns on extraction, and the second found
  nothing left to repair.
- Capacitance: repair on global routes keeps a 20% capacitance margin,
  because global routes read the nets across the macro rows short, and the
  ECO stage sizes up any driver that extraction still finds over its limit.
- Port skew: the record port logic hangs on a clock branch of its own from
  the clock pin, delayed to the register mean (Yalu-SEG specification,
  section 10), so the record registers lie within 0.132 ns of the mean
  (0.530 ns in r11).
- Clock slew on long leaves: a clock net that drives a register farther
  than 300 um away gets a repeater for each group of far loads, which took
  the clock-pin slew from 368.9 ps at 14 pins to 189.7 ps at 5.
- Mutant 25 is killed by the case `neighbour_labels` in run `specks`, in
  which labels that differ in one bit close at different line ends.
- At the head of main (run r13): clock-pin slew 57.8 ps at the worst pin
  at the typical corner, none over 150 ps, and clk skew 0.516 ns at the
  slow corner (1.187 ns in r12); the per-layer RC correlation within 2.9%
  on every layer; the worst port paths and the power by part of the
  integration notes written by generators from sign-off's folder.
- From release 1.0: the block's own layer RC table (`make layer-rc`), the
  registered attribute SRAM inputs (design review rows 36 to 40), pin
  registers at their pins, port buffers, clock-gate copies, trunk leaf
  buffers, the hand-off views and the integration notes, and the
  exceptions listed with their endpoint counts and reasons (Yalu-SEG
  specification, section 11).

Open, each in `signoff/pending` with its figure and cause where sign-off
or an own check judges it:

- Clock slew of 189.7 ps against 150 ps at 5 register clock pins at the
  typical corner in release 1.1. It is closed at the head (run r13): a
  clock gate's registers are split at gaps wider than 150 um before the
  copies are sized, so that no copy serves both sides of a macro row, and
  clock gates count as leaf loads for repeaters at the tree builder's
  200 um.
- Setup after the ECO stage at the head: -0.222 ns in run r13. Each of
  its two rounds repaired on extraction to about +0.2 ns before routing,
  and routing its changes took back 0.41 and 0.42 ns on paths whose
  stages switch in 1.0 to 1.2 ns. The ECO's own repair holds slew only to
  Liberty's 2.5 ns, against 1.0 ns on global routes.
- The RC correlation's endpoint half: 97 of the 500 worst endpoints differ
  from extraction before the ECO by more than 0.25 ns in r13 (17 in r12 on
  that basis), after three attempts. Global routes read each clock-tree
  stage 5 to 10% slow, and data stages slower than 0.8 ns differ by 0.1
  to 0.2 ns each. The layer half is met in r13, within 2.9% on every
  layer (TopMetal1 -12.3% in r12).
- The seven-cycle label-write limit is not held in four cases that the
  review table lists (rows 12 to 15), and once the label table is full the
  timing of the input and the output decides which runs take the overflow
  label (Yalu-SEG specification, section 3).
- Control mutant 109 survives (review row 28, which cannot change a port),
  and review row 26 (65,536 lines) is not forced by the bench. The case
  that kills mutant 25 assumes the allocation order of free labels and
  does not check it.
- The hand-off Liberty model carries no OCV derate (`write_timing_model`
  leaves it out) and reads port setup better than the flat block
  (Yalu-SEG integration notes, section 8).
- The route stage leaves antenna nets to the ECO stage when that runs
  (five in r12); with `ECO=0` it still stops on them.

The block is one flat level, so no flat timing across levels is needed.

## Release 1.1

Release 1.1 is the commit tagged `v1.1`, the head of main at its landing.
Its block is run r12. The flow ran from an empty `build/` in a clean
checkout of 87b9678 with

    make THREADS=8 signoff SIGNOFF_ARGS=--record

and its route stage stopped on five antenna nets. The route stage of
commit b5bb3f4 differs only after the checkpoint that the stage writes
before its routing checks, so its tail was run from that checkpoint, and
the flow went on at b5bb3f4 in the same checkout, where make's content
stamps redid only the ECO stage and finish. Sign-off first flagged the
pending rows of slack and electrical as holding nothing, so they were
removed, and `signoff run signoff/yalu_seg.toml -j 10 --record` and the
own checks of `make signoff` were run again by hand on the same build.
The verdict was SIGNOFF OPEN, with 28 checks passed and clocks open (runs/excerpts/r12_signoff.txt, figures in
runs/signoff.csv). The block is not signed off while the clock slew stays
open. Release 1.0 (tag `v1.0`, run r11) is superseded. Release 1.1 stays the
latest release: run r13 (below) misses setup after its ECO and is not
released.

## Run r13

Run r13 is the flow at the head of main. It ran from an empty `build/` in
a clean checkout of c0653a1 with

    make THREADS=12 signoff SIGNOFF_ARGS=--record

and the checkout moved to later commits, each before the first stage that
reads its change, up to fab5fa4. Its route stage routed clean and then
stopped at the placement check, on a fixed pin register that the repair on
global routes had sized up over its neighbour. The route stage of fab5fa4
hands such overlaps to the ECO stage, so its part after the checkpoint
that the stage writes was run from that checkpoint, and make went on from
there. The run record (runs/r13_gate_groups_and_correlation.rst) gives the
details. Its figures against release 1.1 are listed below.

| Figure | Release 1.1 (r12) | Run r13 | Source |
|---|---|---|---|
| Setup after placement | +0.506 ns | +0.494 ns | flow |
| Setup after clock tree | +0.306 ns | +0.305 ns | flow |
| Hold after clock tree, slow and fast | +0.232 and +0.100 ns | +0.202 and +0.099 ns | flow |
| Setup on global routes | -0.009 ns | +0.011 ns | flow |
| Setup on extraction before the ECO | -0.161 ns | -0.289 ns | ECO stage |
| Setup after the ECO, extracted | +0.012 ns | -0.222 ns, TNS -2.601 ns (missed) | finish, signoff slack |
| Hold after the ECO, worst corner | +0.027 ns | +0.037 ns (fast) | finish, signoff slack |
| Clock pin slew, typical | 189.7 ps at 5 pins | 57.8 ps, no pin over 150 ps | signoff clocks |
| Port registers from the mean | 0.132 ns (record, slow) | 0.186 ns (record, slow), pixel 0.064 ns | make clock-report, signoff clocks |
| Clock skew, clk, slow | 1.187 ns | 0.516 ns | make clock-report |
| Layer RC, worst layer | TopMetal1 -12.3% | Metal4 -2.9% | make rc-correlation |
| Endpoints beyond 0.25 ns (of 500) | 83 against sign-off, 17 against extraction before the ECO | 97 against extraction before the ECO | make rc-correlation |
| Cell area | 930,450 um2 | 936,025 um2 | make clock-report |
| Power, workload (estimate) | 36.7 mW | 37.6 mW | signoff power |
| Sign-off verdict | SIGNOFF OPEN (clocks) | SIGNOFF OPEN (slack) | signoff run |

Sign-off of r13 (`signoff run signoff/yalu_seg.toml -j 12 --record`,
excerpt in runs/excerpts/r13_signoff.txt) gave SIGNOFF OPEN with 28 checks passed and slack open: setup
-0.222 ns at the slow corner in func mode, on 32 of 14,647 endpoints
(TNS -2.601 ns), which the head's pending list holds (the row was added
once the finish stage had reported the miss, before sign-off started).
Clocks, electrical,
DRC, LVS, IR drop, power (37.6 mW, an estimate), the mutants (30 of 30,
control 19 of 20) and every other check passed. The own checks of
`make signoff` were run on the same build, each as its make target, beside
the sign-off run, and the make run was stopped after sign-off: stage
margins met at placement and after the clock tree and missed after
routing (-0.222 ns); scan shift through all 8 chains, and a broken chain
caught; four-state, and a missing reset caught; reset paths to the map
SRAM (76 pins, setup +4.085 ns, hold +0.446 ns); the clock report at the
slow and typical corners with its failure tests (3 of 3 each, side by
side); the RC correlation (layer half met, endpoint half missed) with its
failure test (2 of 2); the port path and power tables with their failure
tests.

## Flow deliverables

Each deliverable below is built from committed files by the command given.

| Deliverable | Where | Rebuilt by |
|---|---|---|
| Technology set-up: kit views, don't-use list with a reason for each cell, clock-tree buffers (`sg13g2_buf_2/4/8`, root `buf_16`, for Liberty's fanout limit of 8), hold cells (delay cells and `buf_1/2`, kept from synthesis and setup repair), tie cells, fill cells (no decap after routing, which breaks spacing), tracks and layer adjustments | generator `flow/tech/make_tech.tcl`, output `build/tech/tech.tcl` | `make tech` |
| Layer RC table of this block (per-layer R and C, per-corner scaling, via R, estimate before global routing, pin access wire) | `flow/yalu_seg/layer_rc.tcl`, generated by `flow/reports/rc_correlation.tcl` | `make layer-rc RC_RUN=... RC_COMMIT=...` on a routed and signed-off build |
| RC correlation record (per-layer table and endpoint comparison) | `runs/excerpts/r12_rc_correlation.txt`, `runs/r12_clock_branches_and_eco.rst` | `make rc-correlation` |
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
| `make signoff` | the whole flow from a clean checkout, the hand-off views, a full `signoff run` and the own checks (stage margins, scan shift, four-state, clock report at the slow and typical corners, reset paths, RC correlation), then the port path and power tables of the integration notes |
| `make layer-rc` | the block's layer RC table from a routed, signed-off build |
| `make port-paths`, `make power-parts` | the worst port paths and the power by part of the integration notes, from sign-off's folder, each with its failure test |
| `make cases` | regenerates `tests/cases/` from the model |

`THREADS` pins the thread count of every OpenROAD run (default 4); runs
repeat exactly only at a fixed count. `build/` is a plain folder in a fresh
checkout; stages are redone when the content of their inputs changes.
