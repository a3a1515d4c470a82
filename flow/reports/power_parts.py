#!/usr/bin/env python3
# ============================================================================
# power_parts.py
# Power breakdown table from sign-off instance power
# ============================================================================
#
# Run from the repository root:
#   python3 flow/reports/power_parts.py [SIGNOFF_FOLDER] [--out FILE]
# SIGNOFF_FOLDER defaults to $FLOW_BUILD/signoff/yalu_seg. Exits with status 1,
# and writes nothing, when power/instances.tsv is missing or unreadable, a
# part of the table has no instance, or the instance sum is more than 1% off
# the total power in report.json.

import argparse
import json
import os
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["Clock network", "Registers", "Combinational logic", "SRAM macros"]
TOLERANCE = 0.01

NUMBER = re.compile(r"^[+-]?(\d+\.?\d*|\.\d+)([eE][+-]?\d+)?$")

# Cell and instance classes
SRAM = re.compile(r"^RM_IHPSG13_")
STANDARD = re.compile(r"^sg13g2_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
REGISTER = re.compile(r"^sg13g2_s?d(f|lh|ll)")
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|delaybuf_|clock_)")
CLOCK_TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")
ANTENNA = re.compile(r"^sg13g2_antenna")


class TableError(Exception):
    pass


def part_of(instance, cell):
    """Part of the table that an instance is counted in"""
    if SRAM.match(cell):
        return "SRAM macros"
    if not STANDARD.match(cell):
        raise TableError(f"cell {cell} of {instance} is neither a standard cell nor an SRAM macro")
    if CLOCK_GATE.match(cell):
        return "Clock network"

    # The register pattern takes the flip-flops (dfrbp, sdfbbp, sdfrbpq, ...)
    # and latches (dlhq, dllr, ...) but not the delay cells (dlygate4sd*),
    # which are combinational.
    if REGISTER.match(cell):
        return "Registers"

    # Clock tree instances are named by clock tree synthesis (clkbuf_,
    # clkload, delaybuf_) and by the flow's own clock cells (clock_repeater,
    # clock_split, clock_sram_leaf, ...). The prefixes are kept to buffers and
    # inverters, so that a data cell named like a clock cell stops the script.
    if CLOCK_TREE.match(instance):
        if not CLOCK_TREE_CELL.match(cell):
            raise TableError(f"clock tree instance {instance} is not a buffer or inverter but {cell}")
        return "Clock network"
    return "Combinational logic"


def read_instances(path):
    """Power of every part in watts, and the number of instances"""
    if not os.path.isfile(path):
        raise TableError(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise TableError(f"{path} does not start with the header {' '.join(COLUMNS)}")

    parts = {part: [0.0, 0.0, 0] for part in PARTS}
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        where = f"{path}:{number}"
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise TableError(f"{where}: row has {len(fields)} fields, not {len(COLUMNS)}: {line}")
        instance, cell = fields[:2]
        if instance in seen:
            raise TableError(f"{where}: instance {instance} is listed twice")
        seen.add(instance)

        # The antenna diode's rise power in the liberty is negative, so its
        # internal and total power may be slightly below zero. Any other
        # negative figure is a fault.
        figures = []
        for name, text in zip(COLUMNS[2:], fields[2:]):
            if not NUMBER.match(text):
                raise TableError(f"{where}: {name} {text!r} of {instance} is not a number")
            value = float(text)
            if value < 0 and not (ANTENNA.match(cell) and name in ("internal_w", "total_w")):
                raise TableError(f"{where}: {name} of {instance} is negative ({text})")
            figures.append(value)

        try:
            entry = parts[part_of(instance, cell)]
        except TableError as error:
            raise TableError(f"{where}: {error}")
        entry[0] += figures[3]
        entry[1] += figures[2]
        entry[2] += 1

    for part in PARTS:
        if parts[part][2] == 0:
            raise TableError(f"{path} has no instance in {part}")
    return parts, len(seen)


def reported_total(folder):
    """Total power in mW from report.json"""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise TableError(f"{path} is missing, so the total cannot be compared")
    try:
        with open(path) as handle:
            figure = json.load(handle)["figures"]["power_mw"]
    except (ValueError, KeyError, TypeError) as error:
        raise TableError(f"{path} gives no total power: {error!r}")
    if isinstance(figure, bool) or not isinstance(figure, (int, float)) or not figure > 0:
        raise TableError(f"{path} gives total power {figure!r}")
    return float(figure)


def rst_table(header, rows):
    """Simple RST table, each column as wide as its widest cell"""
    widths = [max(len(line) for line in column) for column in header]
    for row in rows:
        widths = [max(width, len(cell)) for width, cell in zip(widths, row)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule] + [line(cells) for cells in zip(*header)] + [rule]
                     + [line(row) for row in rows] + [rule])


def database_line(folder):
    """Checksum of the database that sign-off read, when its report names one"""
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            inputs = json.load(handle).get("inputs", {})
    except (OSError, ValueError):
        return None
    for name, checksum in sorted(inputs.items()):
        if name.endswith("final.odb"):
            return f".. Database: {name} (sha256 {checksum})"
    return None


def main():
    build = os.environ.get("FLOW_BUILD", "build")
    parser = argparse.ArgumentParser(description="Power breakdown of a sign-off run, as an RST table")
    parser.add_argument("folder", nargs="?", default=os.path.join(build, "signoff", "yalu_seg"))
    parser.add_argument("--out", help="file for the table (default: standard output)")
    arguments = parser.parse_args()
    folder = os.path.abspath(arguments.folder)

    try:
        parts, count = read_instances(os.path.join(folder, "power", "instances.tsv"))
        reported = reported_total(folder)
    except (TableError, OSError, UnicodeDecodeError) as error:
        sys.exit(f"power_parts: FAIL {error}")

    total = sum(parts[part][0] for part in PARTS) * 1e3
    leakage = sum(parts[part][1] for part in PARTS) * 1e3

    # Comparison with the sign-off total
    difference = total - reported
    print(f"power_parts: {count} instances sum to {total:.3f} mW, report.json gives "
          f"{reported:.3f} mW (difference {difference:+.4f} mW, {difference / reported:+.3%})",
          file=sys.stderr)
    if abs(difference) > TOLERANCE * reported:
        sys.exit(f"power_parts: FAIL instance sum {total:.3f} mW differs from the report.json "
                 f"total {reported:.3f} mW by more than {TOLERANCE:.0%}")

    rows = [[part, "%.2f" % (parts[part][0] * 1e3)] for part in PARTS]
    rows.append(["Total", "%.2f" % total])
    rows.append(["Of which leakage", "%.3f" % leakage])

    header = [["Part"], ["Power (mW)"]]
    lines = [".. Generated by flow/reports/power_parts.py, do not edit",
             f".. Sign-off folder: {folder}"]
    database = database_line(folder)
    if database:
        lines.append(database)
    text = "\n".join(lines + ["", rst_table(header, rows)]) + "\n"

    if arguments.out:
        partial = arguments.out + ".partial"
        with open(partial, "w") as handle:
            handle.write(text)
        os.replace(partial, arguments.out)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
