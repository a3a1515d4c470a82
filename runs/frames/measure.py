#!/usr/bin/env python3
# ============================================================================
# measure.py
# Line periods of inspection frames at several label capacities
# ============================================================================
#
# Writes the frames of the inspection-frame record (runs/frames_record.rst)
# with the case writer and model of model/, builds the top-level testbench
# with Verilator once for each LABELS value, runs run workload on each frame,
# paced at one line every 576 cycles or back to back, and prints the cycles
# between the first beats of consecutive lines. Everything it writes is under
# build/frames. The committed RTL and testbench are not changed: the copies
# under build/frames differ from them in two places only, the LABELS default
# of yalu_seg and two lines of the testbench (a +unpaced plusarg that clears
# source_paced, and a LINE print of each interval of run workload).
#
# A run whose records or counters differ from the model, a build that fails
# or a run without its FIGURE line stops the script with exit 1. The only
# bench error accepted is the workload run's own mean check, because a
# frame beyond the limits is meant to exceed 576 cycles.

import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from gen_cases import Case, uniform_map, write  # noqa: E402
from yalu_model import COLUMNS, Segmenter, map_words  # noqa: E402

WORK = ROOT / "build" / "frames"
RTL_ORDER = ["yalu_pkg", "yalu_sync", "yalu_reset_sync", "yalu_clock_gate", "yalu_sram_1p",
             "yalu_sram_2p", "yalu_pix_in", "yalu_classify", "yalu_equiv", "yalu_labeler",
             "yalu_attr", "yalu_emit", "yalu_rec_fifo", "yalu_counters", "yalu_cdc", "yalu_apb",
             "yalu_seg"]
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
          "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]
CLOCK_GATE = """`timescale 1ns/1ps
// behaviour of the kit's sg13g2_slgcp_1 for this measurement: the enable is
// latched while CLK is low
module sg13g2_slgcp_1(output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enabled;
  always_latch if (!CLK) enabled = GATE | SCE;
  assign GCLK = CLK & enabled;
endmodule
"""

# name, LABELS, back to back, frame options
RUNS = [
    # the frame of bars and seed closes, paced
    ("bars_40_128", 128, False, dict(closes=40)),
    ("bars_40_200", 200, False, dict(closes=40)),
    ("bars_40_240", 240, False, dict(closes=40)),
    ("bars_41_240", 240, False, dict(closes=41)),
    ("bars_40_244", 244, False, dict(closes=40)),
    ("bars_40_245", 245, False, dict(closes=40)),
    ("bars_39_245", 245, False, dict(closes=39)),
    ("bars_40_248", 248, False, dict(closes=40)),
    ("bars_39_248", 248, False, dict(closes=39)),
    ("bars_40_255", 255, False, dict(closes=40)),
    ("bars_39_255", 255, False, dict(closes=39)),
    ("bars_38_255", 255, False, dict(closes=38)),
    # seed closes alone, paced
    ("seeds_40_255", 255, False, dict(closes=40, bars=False)),
    ("seeds_39_255", 255, False, dict(closes=39, bars=False)),
    ("seeds_38_255", 255, False, dict(closes=38, bars=False)),
    ("seeds_54_128", 128, False, dict(closes=54, bars=False, base=8)),
    ("seeds_55_128", 128, False, dict(closes=55, bars=False, base=8)),
    ("seeds_45_200", 200, False, dict(closes=45, bars=False, base=8)),
    ("seeds_46_200", 200, False, dict(closes=46, bars=False, base=8)),
    # back to back
    ("b2b_bars_40_128", 128, True, dict(closes=40)),
    ("b2b_bars_40_255", 255, True, dict(closes=40)),
    ("b2b_seeds_40_128", 128, True, dict(closes=40, bars=False, base=8)),
    ("b2b_seeds_45_128", 128, True, dict(closes=45, bars=False, base=8)),
    ("b2b_seeds_50_128", 128, True, dict(closes=50, bars=False, base=8)),
    ("b2b_seeds_53_128", 128, True, dict(closes=53, bars=False, base=8)),
    ("b2b_seeds_55_128", 128, True, dict(closes=55, bars=False, base=8)),
    ("b2b_empty_128", 128, True, dict(unions="none")),
    ("b2b_unions_separate_128", 128, True, dict(unions="separate")),
    ("b2b_unions_paired_128", 128, True, dict(unions="paired")),
]


class MeasureError(Exception):
    pass


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------

# Frames of 24 lines. Line 0 has 14 bars of 12 columns (columns 40z+4 to
# 40z+15); the lines below them up to the second-last have foreground at
# alternate columns of each bar's span (odd columns in odd lines), so that
# each has 28 beats with two possible unions and makes no union. Each line
# but the last two has `closes` single seeds at columns 4(base + 8k) + 1,
# 16 columns further right in odd lines, each closed at the next line end.
# The second-last line has closes - 14 of them when there are bars, so that
# the frame end closes as many components as every other line end.
def seed_frame(case, closes, bars=True, base=152, lines=24):
    image = np.zeros((lines, COLUMNS), np.int64)
    if bars:
        for z in range(14):
            span = range(40 * z + 4, 40 * z + 16)
            image[0, span.start:span.stop] = 100
            image[0, span.start] = 220
            for y in range(1, lines - 1):
                for x in span:
                    if x % 2 == y % 2:
                        image[y, x] = 100
    for y in range(lines - 1):
        count = closes if y < lines - 2 else closes - (14 if bars else 0)
        for k in range(count):
            x = 4 * (base + 8 * k) + 1 + (16 if y % 2 else 0)
            if x + 1 >= COLUMNS or (bars and x < 560):
                raise MeasureError(f"seed column {x} is outside the seed area")
            image[y, x] = 220
    case.frame(image)


# Frames of four lines for the cost of beats with two possible unions. Line 0
# has pixels at columns 4b, 4b+2 and 4b+4 of each chosen beat b, and line 1
# at 4b+1 and 4b+3, each touching two runs above. The 28 beats are 16 beats
# apart, or in 14 pairs of adjacent beats.
def unions_frame(case, layout, lines=4):
    image = np.zeros((lines, COLUMNS), np.int64)
    if layout == "separate":
        beats = [16 * k + 8 for k in range(28)]
    elif layout == "paired":
        beats = [32 * k + 8 + d for k in range(14) for d in (0, 1)]
    else:
        beats = []
    for b in beats:
        for x in (4 * b, 4 * b + 2, 4 * b + 4):
            image[0, x] = 220
        for x in (4 * b + 1, 4 * b + 3):
            image[1, x] = 100
    case.frame(image)


def write_case(folder, labels, options):
    case = Case("workload", uniform_map(), 1, 7)
    frames = 2 if "unions" in options else 3
    for _ in range(frames):
        if "unions" in options:
            unions_frame(case, options["unions"])
        else:
            seed_frame(case, **options)
    model = Segmenter(map_words(case.low, case.high), case.min_area, labels).run(case.beats)
    folder.mkdir(parents=True, exist_ok=True)
    write(case, model, folder)
    return model.counters["records"]


# ----------------------------------------------------------------------------
# Bench builds
# ----------------------------------------------------------------------------

def run(command, log, cwd=None, timeout=1800):
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def build(labels, jobs):
    folder = WORK / f"bench_{labels}"
    binary = folder / "obj" / "bench"
    if binary.exists():
        return binary
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "rtl").mkdir(parents=True)
    files = []
    for name in RTL_ORDER:
        text = (ROOT / "rtl" / f"{name}.sv").read_text()
        if name == "yalu_seg":
            text, count = re.subn(r"parameter int LABELS = \d+", f"parameter int LABELS = {labels}", text)
            if count != 1:
                raise MeasureError("yalu_seg.sv: no single LABELS parameter to set")
        path = folder / "rtl" / f"{name}.sv"
        path.write_text(text)
        files.append(str(path))

    bench = (ROOT / "tb" / "yalu_seg_tb.sv").read_text()
    cases_line = '    void\'($value$plusargs("cases=%s", case_dir));\n'
    figure_line = '      $display("FIGURE line_cycles %0.2f", mean);\n'
    if bench.count(cases_line) != 1 or bench.count(figure_line) != 1:
        raise MeasureError("testbench: the two lines to extend were not found once each")
    bench = bench.replace(cases_line, cases_line + '    if ($test$plusargs("unpaced")) source_paced = 1\'b0;\n')
    bench = bench.replace(figure_line, figure_line +
                          '      for (int i = 1; i < line_first_cycle.size(); i++) '
                          '$display("LINE %0d %0d", i, line_first_cycle[i] - line_first_cycle[i - 1]);\n')
    (folder / "tb.sv").write_text(bench)
    (folder / "clock_gate.sv").write_text(CLOCK_GATE)

    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    models = [kit / f"{name}.v" for name in MACROS + SRAM_CORES]
    for model in models:
        if not model.exists():
            raise MeasureError(f"kit SRAM model missing: {model}")

    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "-DUNIT_DELAY=", "--Mdir", "obj", "--cc", "--main", "--exe", "--prefix", "Vbench",
               "--top-module", "yalu_seg_tb", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
               f"-I{folder / 'rtl'}", "--build", "-j", str(jobs),
               "clock_gate.sv"] + [str(model) for model in models] + files + ["tb.sv"]
    if run(command, folder / "build.log", cwd=folder) != 0 or not binary.exists():
        raise MeasureError(f"bench build for LABELS {labels} failed, see {folder / 'build.log'}")
    return binary


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def measure(name, labels, back_to_back, options, binary):
    folder = WORK / "cases" / name
    records = write_case(folder, labels, options)
    log = WORK / "logs" / f"{name}.log"
    command = [str(binary), "+verilator+seed+1", "+test=workload", "+period_ns=8.7", f"+cases={folder}"]
    if back_to_back:
        command.append("+unpaced")
    run(command, log, cwd=ROOT, timeout=600)
    text = log.read_text()
    figure = re.search(r"^FIGURE line_cycles ([0-9.]+)", text, re.M)
    checked = re.search(r"^run workload: (\d+) records checked", text, re.M)
    if not figure or not checked:
        raise MeasureError(f"{name}: no FIGURE or summary line in {log}")
    errors = [line for line in re.findall(r"^ERROR.*$", text, re.M) if "mean line interval" not in line]
    if errors or int(checked.group(1)) != records:
        raise MeasureError(f"{name}: records or counters differ from the model: {errors[:3]}")
    intervals = [int(value) for value in re.findall(r"^LINE \d+ (\d+)$", text, re.M)]
    if not intervals:
        raise MeasureError(f"{name}: no LINE lines in {log}")
    return float(figure.group(1)), intervals, records


def main():
    parser = argparse.ArgumentParser(description="Line periods of inspection frames")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    (WORK / "logs").mkdir(parents=True, exist_ok=True)
    selected = [entry for entry in RUNS if not arguments.names or entry[0] in arguments.names]
    try:
        capacities = sorted({entry[1] for entry in selected})
        with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
            binaries = dict(zip(capacities, pool.map(lambda labels: build(labels, 1), capacities)))
        with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
            futures = [pool.submit(measure, name, labels, b2b, options, binaries[labels])
                       for name, labels, b2b, options in selected]
            results = [future.result() for future in futures]
    except (MeasureError, subprocess.TimeoutExpired) as error:
        print(f"measure: {error}", file=sys.stderr)
        return 1
    print(f"{'run':26s} {'LABELS':>6s} {'offered':>8s} {'mean':>8s} {'max':>5s}  line periods (cycles x lines)")
    for (name, labels, b2b, _), (mean, intervals, _) in zip(selected, results):
        counts = {}
        for value in intervals:
            counts[value] = counts.get(value, 0) + 1
        spread = " ".join(f"{value}x{count}" for value, count in sorted(counts.items()))
        print(f"{name:26s} {labels:6d} {'b2b' if b2b else 'paced':>8s} {mean:8.2f} {max(intervals):5d}  {spread}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
