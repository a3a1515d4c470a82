#!/usr/bin/env python3
# ============================================================================
# port_paths.py
# Worst port path table from sign-off endpoint slacks
# ============================================================================
#
# Run from the repository root:
#   python3 flow/reports/port_paths.py [SIGNOFF_FOLDER] [--out FILE]
# SIGNOFF_FOLDER defaults to $FLOW_BUILD/signoff/yalu_seg. Exits with status 1,
# and writes nothing, when a table is missing or unreadable or a check of the
# table has no port path at one of the corners.

import argparse
import json
import os
import re
import sys

MODES = ["func", "shift"]
CORNERS = [
    ("slow_1p08V_125C", "slow"),
    ("typ_1p20V_25C", "typical"),
    ("fast_1p32V_m40C", "fast"),
]

# Rows of the table, in order. A port path of any other check stops the
# script, so that a new constraint cannot drop out of the table unseen.
CHECKS = [
    (mode, check)
    for mode in MODES
    for check in ["output setup", "output hold", "input setup", "input hold", "input recovery"]
]

NUMBER = re.compile(r"^[+-]?(\d+\.?\d*|\.\d+)([eE][+-]?\d+)?$")


class TableError(Exception):
    pass


def endpoint_text(endpoint):
    """Short name of an input path's endpoint"""
    instance, _, pin = endpoint.rpartition("/")
    if pin == "GATE":
        return "the gate of ``%s``" % re.sub(r"\.u_cell(_copy\d+)?$", "", instance)
    return "``%s``" % re.sub(r"\$_[A-Z0-9_]+$", "", instance)


def read_table(path):
    """Port paths of one sta.tsv, as {check: [(slack, label), ...]}"""
    if not os.path.isfile(path):
        raise TableError(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()

    # The writer closes every table with an end line, so a table without one
    # was cut short.
    if not lines or lines[-1] != "end":
        raise TableError(f"{path} does not close with its end line")

    # Ports by direction
    inputs = set()
    outputs = set()
    for line in lines:
        if line.startswith("port\t"):
            fields = line.split("\t")
            if len(fields) < 3 or fields[2] not in ("input", "output", "inout"):
                raise TableError(f"{path}: cannot read port line: {line}")
            (inputs if fields[2] == "input" else outputs).add(fields[1])
    if not inputs or not outputs:
        raise TableError(f"{path} lists no input or no output ports")

    # Slack lines
    paths = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("slack"):
            continue
        fields = line.split("\t")
        where = f"{path}:{number}"
        if len(fields) != 7 or fields[0] != "slack":
            raise TableError(f"{where}: slack line has {len(fields)} fields, not 7: {line}")
        _, bound, role, flag, slack, endpoint, startpoint = fields
        if bound not in ("max", "min") or flag not in ("0", "1"):
            raise TableError(f"{where}: cannot read slack line: {line}")
        if not NUMBER.match(slack):
            raise TableError(f"{where}: slack {slack!r} is not a number")
        if (flag == "1") != role.startswith("output "):
            raise TableError(f"{where}: port flag {flag} on a {role} check")

        if flag == "1":
            if endpoint not in outputs:
                raise TableError(f"{where}: endpoint {endpoint} is not an output port")
            check = role
            label = f"``{endpoint}``"
        elif "/" in startpoint:
            continue
        elif startpoint in inputs:
            check = "input " + role
            label = f"``{startpoint}`` to {endpoint_text(endpoint)}"
        else:
            raise TableError(f"{where}: startpoint {startpoint} is neither a pin nor an input port")
        paths.setdefault(check, []).append((float(slack), label))
    return paths


def worst_paths(folder):
    """Worst slack and its path for every check and corner"""
    worst = {}
    for mode in MODES:
        for corner, _ in CORNERS:
            table = read_table(os.path.join(folder, "timing", mode, corner, "sta.tsv"))
            for check, paths in table.items():
                if (mode, check) not in CHECKS:
                    raise TableError(f"{mode} {check} has port paths at {corner} but no row in the table")
                worst[(mode, check, corner)] = min(paths)
    for mode, check in CHECKS:
        missing = [corner for corner, _ in CORNERS if (mode, check, corner) not in worst]
        if len(missing) == len(CORNERS):
            raise TableError(f"{mode} {check} has no port path at any corner")
        if missing:
            raise TableError(f"{mode} {check} has no port path at {' and '.join(missing)}")
    return worst


def table_rows(worst):
    rows = []
    for mode, check in CHECKS:
        name = f"{mode} {check}"
        labels = {corner: worst[(mode, check, corner)][1] for corner, _ in CORNERS}
        figures = {corner: "%+.3f" % worst[(mode, check, corner)][0] for corner, _ in CORNERS}
        order = []
        for corner, _ in CORNERS:
            if labels[corner] not in order:
                order.append(labels[corner])

        # An output path is a port name, so the other corners' ports go in
        # parentheses. An input path names its endpoint as well, so each one
        # gets its own row, with a dash where another path was the worst.
        if check.startswith("output") or len(order) == 1:
            main = max(order, key=lambda label: list(labels.values()).count(label))
            others = []
            for label in order:
                if label != main:
                    corners = [word for corner, word in CORNERS if labels[corner] == label]
                    others.append(" and ".join(corners) + " " + label)
            text = main + (" (%s)" % ", ".join(others) if others else "")
            rows.append([name, text] + [figures[corner] for corner, _ in CORNERS])
        else:
            for label in order:
                cells = [figures[corner] if labels[corner] == label else "-" for corner, _ in CORNERS]
                rows.append([name, label] + cells)
    return rows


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
    parser = argparse.ArgumentParser(description="Worst port paths of a sign-off run, as an RST table")
    parser.add_argument("folder", nargs="?", default=os.path.join(build, "signoff", "yalu_seg"))
    parser.add_argument("--out", help="file for the table (default: standard output)")
    arguments = parser.parse_args()
    folder = os.path.abspath(arguments.folder)

    try:
        rows = table_rows(worst_paths(folder))
    except (TableError, OSError) as error:
        sys.exit(f"port_paths: FAIL {error}")

    # Column headings, two lines each
    header = [
        ["Check", ""],
        ["Worst port path", ""],
        ["Slow", "(ns)"],
        ["Typical", "(ns)"],
        ["Fast", "(ns)"],
    ]
    lines = [".. Generated by flow/reports/port_paths.py, do not edit",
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
