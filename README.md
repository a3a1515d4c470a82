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

![Routed yalu_seg, run r14: macros dark, cells grey, Metal5 blue, TopMetal1 supply straps orange](runs/route.png)

**Status: signed off (SIGNOFF PASS), release 1.2.** Release 1.2 (section
below) is the block of run r14: `make THREADS=12 signoff` from an empty
`build/`, continued once after a fix to the ECO stage's placement check,
gave SIGNOFF PASS, with every check of the sign-off command passed, setup +0.064 ns and hold +0.033 ns on extraction at the worst
corner, routed with no DRC violation and no antenna net, LVS clean. Every
own check of `make signoff` passes but one half of the RC correlation:
97 of the 500 worst setup endpoints lie more than 0.25 ns from extraction
(the per-layer half is met within 2.9%). That item stays in
`signoff/pending` after three attempts, with its figure and cause.

The outline is fixed from the frozen RTL's synthesis: core 2,117.76 x
1,326.78 um, die 2,137.92 x 1,349.46 um, die area 2,885,038 um2
(Yalu-SEG specification, section 15). RTL freeze is declared at commit
366788a, and the RTL changes since are listed there with their reasons.


## Targets and results

The specification's targets are compared below with the measured figures of
run r14 (built from an empty `build/` in a clean checkout at twelve threads,
from commit 3f1305c, with the ECO stage and the later steps at commit
48e95c4; see the run record). Slacks are at the slow corner (1.08 V, 125 C)
with 5% OCV and 0.26 ns setup uncertainty unless a row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup after placement | at least +0.45 ns | +0.494 ns | r14 |
| Setup after clock tree | at least +0.25 ns | +0.305 ns | r14 |
| Setup after routing, extracted | at least 0 ns | +0.064 ns, every corner and mode | r14, signoff slack |
| Hold after routing, every corner | at least 0 ns | +0.033 ns (fast corner, both modes) at the worst corner | r14, signoff slack |
| Hold after clock tree, slow and fast | at least 0 ns | +0.202 and +0.099 ns | r14 |
| Pixel and ready registers | within 0.15 ns of the mean arrival | within 0.065 ns (slow) and 0.047 ns (typical) on the routed block | r14, make clock-report |
| Port registers (sign-off) | within 0.5 ns of the mean | record registers within 0.199 ns (slow), pixel within 0.065 ns | r14, make clock-report and signoff clocks |
| SRAM clock branch | about 0.5 ns early | 0.486 ns early (slow), 0.321 ns (typical) | r14, make clock-report |
| Clock skew and insertion, clk | none | skew 0.473 ns, mean insertion 2.190 ns over 6,730 registers (slow) | r14, make clock-report |
| Clock pin slew | 150 ps at the typical corner | 58.4 ps at the worst pin, none over | r14, make clock-report and signoff clocks |
| Utilization | 52% at the start | 52.0% at the floorplan, 61.7% routed | r14 |
| Outline | 1.6:1 rectangle, die area at most 2,885,100 um2 | 2,117.76 x 1,326.78 um core, die area 2,885,038 um2 | floorplan of the frozen RTL |
| Instances | planned 45,000, sign-off ceiling 67,500 | 45,146 at LABELS=128 (7,013 flops) | r14, signoff size |
| Throughput | at most 576 cycles a line | 576 (bench_line_cycles) | r14, signoff bench |
| Bench, gate-level runs | all runs pass | 16 of 16 bench items, 24 of 24 on RTL and both netlists | r14, signoff bench and gatesim |
| Coverage | 90% lines and branches | pass, 3 of 3 items | r14, signoff coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, control 19 of 20 (survivor 109, below) | r14, signoff mutants |
| Equivalence, RTL match, crossings | pass | pass | r14, signoff |
| Slew, capacitance, fanout, port buffers | Liberty limits, a buffer at every port | pass, 19 of 19 items | r14, signoff electrical |
| Static IR drop | 3% per rail | 0.10% on VDD, 0.07% on VSS | r14, signoff ir |
| LVS | no error | pass (the kit's SRAMs as black boxes) | r14, signoff lvs |
| DRC | no violation | pass | r14, signoff drc |
| Power, workload | none | 37.6 mW (typical corner, an estimate) | r14, signoff power |
| Scan shift, every chain | pattern through all 8 chains | pass, 7,013 flops on 8 chains | r14, make scan-sim |
| Control outputs after reset | never unknown (four-state) | pass: 22,168 checks, none unknown | r14, make four-state |
| Reset paths to the map SRAM | timed at every corner | 76 pins, setup +4.085 ns, hold +0.446 ns | r14, make reset-paths |
| Pin registers at their pins | within 90 um (own limit) | 946 registers, 72.7 um worst | r14, make check-floorplan on the placed database |
| Layer RC correlation | 5% per layer, 0.25 ns on 500 endpoints | every layer within 2.9% (Metal4 -2.9%); mean +0.122 ns, 97 endpoints beyond 0.25 ns (missed, pending) | r14, make rc-correlation |

## Closed and open

Closed, each in run r14 unless stated:

- Setup and hold on extraction at every corner and in both modes. The ECO
  stage (on by default) repairs on an extraction of the routed block in up
  to three rounds and routes its changes clean. Its setup repair swaps no
  inputs, estimates the nets that it changes from their global routes,
  and reads the extraction back after each pass, so the slack that it
  repairs to is the slack of the extraction with its own changes (r13's
  repair read +0.200 ns and -0.199 ns once the extraction was read back).
  In r14 its first round took setup from -0.289 to +0.201 ns before
  routing, routing took back 0.137 ns, and the second round found setup
  at +0.064 ns and hold at +0.033 ns with nothing left to repair.
- Fixed pin registers that a repair sizes up in place are kept at their
  pins, and the cells under them are placed again (the ECO stage of r14
  stopped at its placement check before this).
- Clock-pin slew: 58.4 ps at the worst pin at the typical corner, none
  over 150 ps (189.7 ps at 5 pins in release 1.1), from clock gate groups
  split at gaps wider than 150 um and leaf repeaters at the tree builder's
  200 um (run r13).
- Capacitance: repair on global routes keeps a 20% capacitance margin,
  because global routes read the nets across the macro rows short, and the
  ECO stage sizes up any driver that extraction still finds over its limit.
- Port skew: the record port logic hangs on a clock branch of its own from
  the clock pin, delayed to the register mean (Yalu-SEG specification,
  section 10), so the record registers lie within 0.199 ns of the mean.
- The per-layer RC correlation: every layer within 2.9% of extraction
  (TopMetal1 -12.3% in r12).
- Mutant 25 is killed by the case `neighbour_labels` in run `specks`, in
  which labels that differ in one bit close at different line ends.
- From release 1.0: the block's own layer RC table (`make layer-rc`), the
  registered attribute SRAM inputs (design review rows 36 to 40), pin
  registers at their pins, port buffers, clock-gate copies, trunk leaf
  buffers, the hand-off views and the integration notes, and the
  exceptions listed with their endpoint counts and reasons (Yalu-SEG
  specification, section 11).

Open, each in `signoff/pending` with its figure and cause where sign-off
or an own check judges it:

- The RC correlation's endpoint half: 97 of the 500 worst endpoints differ
  from extraction before the ECO by more than 0.25 ns in r14 (the same
  routed block as r13; 17 in r12 on that basis), after three attempts.
  Global routes read each clock-tree stage 5 to 10% slow, and data stages
  slower than 0.8 ns differ by 0.1 to 0.2 ns each. The 322 clock nets
  under the tree builder's non-default rule extract 19 to 34% less
  capacitance per micron than the layer table gives them, but with their
  extracted parasitics in place single endpoints moved by -0.10 to
  +0.16 ns and the mean hardly at all, so the mean offset lies in the
  data nets (run record r14, section 5). `make signoff` ends with a
  failed status for this item alone.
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
  (45, then 7, 1 and 0 over its repair rounds in r14); with `ECO=0` it
  still stops on any that are left, and on a fixed register that its
  repair sized over a neighbour (the pair `u_rec_fifo.hold_record[32]`
  and `[33]` in r13 and r14), which only the ECO stage places again.
- `make check-floorplan` traces scan chains through direct connections,
  so it judges the placed database (its default): on the final database
  it stops at the buffers that repair put into chains (4 of 7,013 flops
  traced in r14). The final netlist's chains are judged by `make scan-sim`.

The block is one flat level, so no flat timing across levels is needed.

## Release 1.2

Release 1.2 is the commit tagged `v1.2`, the head of main at its landing.
Its block is run r14. The flow ran from an empty `build/` in a clean
checkout of 3f1305c with

    make THREADS=12 signoff SIGNOFF_ARGS=--record

and the checkout moved to a46cbe4 while synthesis ran, before the ECO
stage, the only stage that it changes. The ECO stage then stopped at its
placement check on two fixed pin registers that its repair had sized up
over their neighbours; commit 48e95c4 places such neighbours again, and
make, started again in the same checkout, redid the ECO stage and the
steps after it. Sign-off's first start found no locked limits beside the
checkout, so it was stopped after four minutes and started again with
them in place. The run record (runs/r14_eco_read_back.rst) gives the
details.

Sign-off (`signoff run signoff/yalu_seg.toml -j 12 --record`, excerpt in
runs/excerpts/r14_signoff.txt, figures in runs/signoff.csv) gave SIGNOFF
PASS with 29 checks passed and none open. The own checks of
`make signoff` ran after it in the same run: stage margins met at every stage (+0.494, +0.305 and
+0.064 ns); scan shift through all 8 chains, and a broken chain caught;
four-state with 22,168 checks, and a missing reset caught; reset paths to
the map SRAM (76 pins, setup +4.085 ns, hold +0.446 ns); the clock report
at the slow and typical corners with its failure tests; the port path and
power tables with their failure tests; and the RC correlation, whose
layer half is met and whose endpoint half is missed (pending). The run's
figures against release 1.1 and run r13 are listed below.

| Figure | Release 1.1 (r12) | Run r13 | Release 1.2 (r14) | Source |
|---|---|---|---|---|
| Setup on extraction before the ECO | -0.161 ns | -0.289 ns | -0.289 ns | ECO stage |
| ECO round 1: setup repaired before routing | n/a | +0.168 ns on the estimate | +0.201 ns, the same on the extraction read back | ECO stage |
| Setup after the ECO, extracted | +0.012 ns | -0.222 ns | +0.064 ns | finish, signoff slack |
| Hold after the ECO, worst corner | +0.027 ns | +0.037 ns | +0.033 ns (fast corner, both modes) | finish, signoff slack |
| Clock pin slew, typical | 189.7 ps at 5 pins | 57.8 ps | 58.4 ps | make clock-report, signoff clocks |
| Clock skew, clk, slow | 1.187 ns | 0.516 ns | 0.473 ns | make clock-report |
| Cell area | 930,450 um2 | 936,025 um2 | 937,009 um2 | signoff |
| Power, workload (estimate) | 36.7 mW | 37.6 mW | 37.6 mW | signoff power |
| Sign-off verdict | SIGNOFF OPEN (clocks) | SIGNOFF OPEN (slack) | SIGNOFF PASS | signoff run |

Release 1.1 (tag `v1.1`, run r12) and release 1.0 (tag `v1.0`, run r11)
are superseded. Run r13 (runs/r13_gate_groups_and_correlation.rst) closed
the clock slew and missed setup after its ECO, and was not released.

## Flow deliverables

Each deliverable below is built from committed files by the command given.

| Deliverable | Where | Rebuilt by |
|---|---|---|
| Technology set-up: kit views, don't-use list with a reason for each cell, clock-tree buffers (`sg13g2_buf_2/4/8`, root `buf_16`, for Liberty's fanout limit of 8), hold cells (delay cells and `buf_1/2`, kept from synthesis and setup repair), tie cells, fill cells (no decap after routing, which breaks spacing), tracks and layer adjustments | generator `flow/tech/make_tech.tcl`, output `build/tech/tech.tcl` | `make tech` |
| Layer RC table of this block (per-layer R and C, per-corner scaling, via R, estimate before global routing, pin access wire) | `flow/yalu_seg/layer_rc.tcl`, generated by `flow/reports/rc_correlation.tcl` | `make layer-rc RC_RUN=... RC_COMMIT=...` on a routed and signed-off build |
| RC correlation record (per-layer table and endpoint comparison) | `runs/excerpts/r14_rc_correlation.txt`, `runs/r14_eco_read_back.rst` | `make rc-correlation` |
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
