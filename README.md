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

![Placement of yalu_seg, run r08](runs/place.png)

**Status: not signed off.** RTL freeze is declared at commit 366788a, and
the RTL changes made since (commit 092f5a0, each with its reason) are listed
in the Yalu-SEG specification, section 15. The block of the current RTL is
routed without violation and its whole sign-off run is made (run r08):
every check passes except setup and hold slack, slew and capacitance on the
drivers of long wires, and clock slew at two register pins, each listed in
`signoff/pending` with its figure and cause. The ECO stage that repairs
timing on extraction is not yet clean (run r07), so it is off by default
(`make ECO=1` turns it on).

The outline is fixed from the frozen RTL's synthesis: core 2,117.76 x
1,326.78 um, die 2,137.92 x 1,349.46 um, die area 2,885,038 um2
(Yalu-SEG specification, section 15).

## Targets and results

The specification's targets are compared below with the measured figures.
Slacks are at the slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns setup
uncertainty unless a row says otherwise. Runs r07 and r08 read the
platform's correlated layer RC (the kit LEF's table read 55 to 61% below
extraction). Run r08 is commit 7f34c58 (RTL of 092f5a0).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup after placement | at least +0.45 ns | +0.517 ns | r08 |
| Setup after clock tree | at least +0.25 ns | +0.305 ns | r08 |
| Setup after routing, extracted | at least 0 ns | -1.375 ns (missed, pending) | r08, signoff slack |
| Hold after routing, every corner | at least 0 ns | -0.205 ns at the fast corner (missed, pending) | r08, signoff slack |
| Hold after clock tree, slow and fast | at least 0 ns | +0.144 and +0.096 ns | r08 |
| Pixel and ready registers | within 0.15 ns of the mean arrival | within 0.088 ns on the routed block | r08, make clock-report |
| SRAM clock branch | about 0.5 ns early | 0.611 ns early on the routed block | r08, make clock-report |
| Clock skew, clk | none | 0.479 ns over 6,640 registers | r08, make clock-report |
| Utilization | 52% at the start | 51.9% at the floorplan, 61.0% routed | floorplan, r08 |
| Outline | 1.6:1 rectangle | 2,117.76 x 1,326.78 um core (1.596:1) | floorplan of the frozen RTL |
| Instances | about 30,000 (estimate) | 44,936 at LABELS=128 (6,923 flops) | synthesis of 092f5a0 |
| Throughput | at most 576 cycles a line | 576 (bench_line_cycles) | r08, signoff bench |
| Bench, gate-level runs | all runs pass | 12 of 12 runs, on RTL and both netlists | r08, signoff bench and gatesim |
| Coverage | 90% lines and branches | 99.2% lines, 98.4% branches | r08, signoff coverage |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (survivors in review rows 27 and 28) | r08, signoff mutants |
| Equivalence, RTL match, crossings | pass | pass | r08, signoff |
| Static IR drop | 3% per rail | pass | r08, signoff ir |
| LVS | no error | pass | r08, signoff lvs |
| DRC | no violation | pass (density not checked by the command) | r08, signoff drc |
| Power, workload | none | 34.4 mW | r08, signoff power |
| Scan shift, every chain | pattern through all 8 chains | pass on the routed netlist, 6,923 flops | r08, make scan-sim |
| Control outputs after reset | never unknown (four-state) | pass: 22,168 checks, none unknown | make four-state |
| Reset paths to the map SRAM | timed at every corner | 76 pins, setup +3.342 ns, hold +0.827 ns | r08, make reset-paths |
| Layer RC correlation | 5% per layer, 0.25 ns on 500 endpoints | missed: Metal5 -57.6%, Metal2 +88.9%, 1.09 ns mean | r08, make rc-correlation |

## Open items

What is open is listed in `signoff/pending`, one row for each item with its
reason. In short:

- Setup after routing misses by 1.375 ns on extraction, and hold by
  0.205 ns at the fast corner. Extraction reads about 1.1 ns worse than the
  global-route estimate (r08). The ECO stage repaired the earlier block
  from -0.879 to +0.045 ns on extraction, but its detailed routing has not
  yet ended without violations (r07).
- The layer RC correlation misses. The block's own extracted table is
  written by the correlation script, and the flow reads it only after a
  new run of every stage.
- The finish stage stops on its missed margin, so the hand-off Liberty
  views of r08 were not written, and `make signoff` stops at finish until
  setup closes. `make EXPLORATORY=finish signoff` reports the missed margin
  and goes on.
- The locked limits set cells = 60000, which the sign-off command reads as
  the planned size, while the specification estimates 30,000 instances
  (pending row lock_cells).
- The instance count is 44,936 against the specification's estimate of
  30,000 at the smallest allowed label capacity, because the equivalence
  table costs about 118 cells per label against the plan's 80.
- The seven-cycle label-write limit is not held in four cases that the
  review table lists (full attribute queue, wait for a free label, line close
  waiting for the sweep, the beat after a short line).
- Once the label table is full, the timing of the input and the output
  decides which runs take the overflow label (Yalu-SEG specification,
  section 3).

The block is one flat level, so no flat timing across levels is needed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and the generator of the test cases |
| `tests/cases/` | test cases written by the model (generated, do not edit) |
| `tests/` | own checks: CI steps, floorplan check, scan shift and four-state simulations, failure tests of the own checks |
| `flow/reports/` | clock report, reset paths to the map SRAM and layer RC correlation |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the Tcl flow: technology set-up, synthesis, floorplan, grid, placement, clock tree, routing, finish |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface and design review |
| `runs/` | runs table, run records, layout picture |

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
| `make cts`, `make route`, `make finish` | clock tree, routing, final database, DEF, netlist, GDS and views |
| `make ECO=1 finish` | the same with the ECO stage between routing and finish |
| `make signoff` | the whole flow from a clean checkout and a full `signoff run` |
| `make cases` | regenerates `tests/cases/` from the model |

`THREADS` pins the thread count of every OpenROAD run (default 4); runs
repeat exactly only at a fixed count. `build/` is a plain folder in a fresh
checkout; stages are redone when the content of their inputs changes.
