#!/usr/bin/env python3
"""Strict antenna check on a GDS, with the metal and gates inside macros.

The kit's KLayout antenna deck counts a net as protected at every layer
once any diode or driver joins it at any layer, and the router's own check
sees a macro only through its abstract. This check writes a run-time copy of
the kit's deck (under the work folder, never in the repository) in which a
driver or diode counts only from the layer on which the metal joins it:

  - has_diode is held at 0, so every net is judged against Ant.b (200 for
    metal) and Ant.d (20 for vias), never the Ant.e and Ant.f limits of a
    protected net;
  - each layer's ratio counts 0 where that layer's connected metal reaches
    diffusion (a diode or a driver, more than 0.16 um2), and its area over
    the gate area otherwise.

Verdict: a gate over the metal limit of 200 stands only up to a ratio of
220, the margin given for the deck's own approximation; any metal ratio
above 220 fails, and so does every item of any other rule. A gate is an
item's polygon; gates with the same ratios on every layer are counted as one
net. With --odb, each gate is named by the instance that holds it.

A missing tool, file or report section, a deck that no longer takes the
changes, a run that does not reach the last rule, a time-out or an item
that cannot be read fails the check.

Usage:
  gds_antenna.py --gds GDS --top CELL --work DIR [--odb ODB] [--threads N]
                 [--timeout SECONDS] [--out REPORT]
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from collections import OrderedDict, defaultdict
from pathlib import Path

METAL_LIMIT = 200.0
METAL_STANDING = 220.0
VIA_LIMIT = 20.0
LAST_RULE = "Executing rule Ant.i"

# Cumulative ratio that each Ant.b and Ant.d category reports
RATIO_OF = {
    "Ant.b_Metal1": "m1_ratio", "Ant.b_Metal2": "sum_m1_m2", "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4", "Ant.b_Metal5": "sum_m1_m5", "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2",
    "Ant.d_Via1": "sum_v1", "Ant.d_Via2": "sum_v1_v2", "Ant.d_Via3": "sum_v1_v3",
    "Ant.d_Via4": "sum_v1_v4", "Ant.d_TopVia1": "sum_v1_tv1", "Ant.d_TopVia2": "sum_v1_tv2",
}
LAYER_RATIOS = ("m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio",
                "v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio")

# The changes to the kit's deck, each with the number of places it must take
EDITS = (
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
)


class CheckError(Exception):
    pass


def strict_deck(work):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    source = kit / "antenna.drc"
    if not source.is_file():
        raise CheckError(f"the kit's antenna deck {source} is missing")
    text = source.read_text()
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            raise CheckError(f"the kit's deck holds '{old}' {found} times, expected {count}: the deck changed")
        text = text.replace(old, new)
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{kit}'", text)
    if count != 1:
        raise CheckError(f"the kit's deck sets script_dir {count} times, expected 1: the deck changed")
    deck = work / "strict_antenna.drc"
    deck.write_text(text)
    return deck


def run_deck(deck, gds, top, work, threads, timeout):
    report = work / "antenna.lyrdb"
    log = work / "antenna.log"
    if report.exists():
        report.unlink()
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("klayout is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the deck did not finish within {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"klayout exited with status {result.returncode}, see {log}")
    if LAST_RULE not in log.read_text():
        raise CheckError(f"the run did not reach its last rule, see {log}")
    if not report.is_file():
        raise CheckError(f"the deck wrote no report {report}")
    return report


def read_items(report):
    root = ET.parse(report).getroot()
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise CheckError(f"{report} has no categories or items section")
    rules = [c.findtext("name", "").strip("'") for c in categories.iter("category")]
    found = []
    for item in items.iter("item"):
        rule = item.findtext("category", "").strip("'")
        if not rule:
            raise CheckError(f"{report}: an item without a category")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif re.match(r"(polygon|box): \(", text):
                polygon = text
            else:
                raise CheckError(f"{report}: cannot read the value '{text}' of a {rule} item")
        if polygon is None:
            raise CheckError(f"{report}: a {rule} item has no polygon")
        points = [tuple(map(float, p.split(","))) for p in re.search(r"\((.*)\)", polygon).group(1).split(";")]
        xs, ys = zip(*points)
        found.append({"rule": rule, "values": values, "polygon": polygon,
                      "x": (min(xs) + max(xs)) / 2, "y": (min(ys) + max(ys)) / 2})
    return rules, found


def judge(items):
    """Gates by polygon, each with its worst metal and via ratios and rules."""
    gates = OrderedDict()
    for item in items:
        gate = gates.setdefault(item["polygon"], {"x": item["x"], "y": item["y"], "metal": None,
                                                  "via": None, "other": [], "signature": None})
        rule = item["rule"]
        if rule in RATIO_OF:
            key = RATIO_OF[rule]
            if key not in item["values"]:
                raise CheckError(f"a {rule} item lacks its ratio {key}")
            ratio = item["values"][key]
            kind = "metal" if rule.startswith("Ant.b") else "via"
            if gate[kind] is None or ratio > gate[kind][0]:
                gate[kind] = (ratio, rule.split("_", 1)[1])
            gate["signature"] = tuple(round(item["values"].get(k, 0.0), 6) for k in LAYER_RATIOS)
        else:
            gate["other"].append(rule)
    for gate in gates.values():
        if gate["other"] or (gate["via"] is not None) or (gate["metal"] and gate["metal"][0] > METAL_STANDING):
            gate["verdict"] = "FAIL"
        else:
            gate["verdict"] = "stands"
    return gates


def name_gates(odb, gates, work):
    """Instance holding each gate, from the database (openroad)."""
    points = work / "gates.txt"
    names = work / "gates_named.txt"
    points.write_text("".join(f"{g['x']} {g['y']}\n" for g in gates.values()))
    script = work / "name_gates.tcl"
    script.write_text(f"""read_db {{{odb}}}
set block [ord::get_db_block]
set out [open {{{names}}} w]
set handle [open {{{points}}}]
set points [split [string trim [read $handle]] "\\n"]
close $handle
foreach point $points {{
    lassign $point x y
    set x [$block micronsToDbu $x]
    set y [$block micronsToDbu $y]
    set found "-"
    foreach inst [$block getInsts] {{
        set box [$inst getBBox]
        if {{$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}} {{
            set found "[$inst getName] [[$inst getMaster] getName]"
            break
        }}
    }}
    puts $out $found
}}
close $out
""")
    if not gates:
        return
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not names.is_file():
        raise CheckError(f"naming the gates in {odb} failed: {result.stdout[-400:]} {result.stderr[-400:]}")
    lines = names.read_text().splitlines()
    if len(lines) != len(gates):
        raise CheckError(f"{names} names {len(lines)} gates, expected {len(gates)}")
    for gate, line in zip(gates.values(), lines):
        gate["instance"] = line


def write_report(out, gds, rules, items, gates):
    nets = defaultdict(list)
    for gate in gates.values():
        nets[gate["signature"] or gate["polygon"]].append(gate)
    counts = defaultdict(int)
    for item in items:
        counts[item["rule"]] += 1
    fails = [g for g in gates.values() if g["verdict"] == "FAIL"]
    standing = [g for g in gates.values() if g["verdict"] == "stands"]
    failing_nets = sum(1 for group in nets.values() if any(g["verdict"] == "FAIL" for g in group))
    lines = [f"Strict antenna check of {gds}",
             f"Metal limit {METAL_LIMIT:.0f}, standing up to {METAL_STANDING:.0f}; via limit {VIA_LIMIT:.0f}",
             "", f"{'Rule':<20} {'Items':>8}"]
    for rule in rules:
        lines.append(f"{rule:<20} {counts.get(rule, 0):>8}")
    lines += ["", f"{'Gates flagged':<34} {len(gates):>8}", f"{'Nets flagged':<34} {len(nets):>8}",
              f"{'Gates standing (200 to 220)':<34} {len(standing):>8}",
              f"{'Gates failing':<34} {len(fails):>8}", f"{'Nets failing':<34} {failing_nets:>8}", ""]
    lines.append(f"{'Verdict':<8} {'Metal':>8} {'Layer':<10} {'Via':>8} {'x (um)':>10} {'y (um)':>10}  Instance / other rules")
    ordered = sorted(gates.values(), key=lambda g: -(g["metal"][0] if g["metal"] else 1e9))
    for gate in ordered[:200]:
        metal = f"{gate['metal'][0]:8.1f} {gate['metal'][1]:<10}" if gate["metal"] else f"{'-':>8} {'-':<10}"
        via = f"{gate['via'][0]:8.1f}" if gate["via"] else f"{'-':>8}"
        lines.append(f"{gate['verdict']:<8} {metal} {via} {gate['x']:10.2f} {gate['y']:10.2f}  "
                     f"{gate.get('instance', '-')} {' '.join(gate['other'])}".rstrip())
    if len(ordered) > 200:
        lines.append(f"... {len(ordered) - 200} more gates")
    verdict = "FAIL" if fails else "pass"
    lines += ["", f"{verdict}: {len(fails)} gates on {failing_nets} nets over the check's bounds, "
                  f"{len(standing)} gates standing between 200 and 220"]
    Path(out).write_text("\n".join(lines) + "\n")
    return verdict, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--odb")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--out")
    args = parser.parse_args()

    # Absolute, since KLayout resolves a relative report path against the
    # folder of the input GDS
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    out = Path(args.out) if args.out else work / "antenna.rpt"
    try:
        if not Path(args.gds).is_file():
            raise CheckError(f"{args.gds} is missing")
        deck = strict_deck(work)
        report = run_deck(deck, Path(args.gds).resolve(), args.top, work, args.threads, args.timeout)
        rules, items = read_items(report)
        gates = judge(items)
        if args.odb:
            if not Path(args.odb).is_file():
                raise CheckError(f"{args.odb} is missing")
            name_gates(Path(args.odb).resolve(), gates, work)
        verdict, lines = write_report(out, args.gds, rules, items, gates)
    except (CheckError, ET.ParseError, OSError, subprocess.SubprocessError) as error:
        print(f"FAIL  gds antenna: {error}")
        return 1
    print("\n".join(lines[:40] if len(lines) > 60 else lines))
    print(f"{'pass ' if verdict == 'pass' else 'FAIL '} gds antenna: report {out}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
