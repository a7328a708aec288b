#!/usr/bin/env python3
"""Late and early timing models of the block

Usage: flow/views_liberty.py MODEL FIGURES LATE EARLY
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("model", help="Liberty written by write_timing_model")
parser.add_argument("figures", help="port times with and without derates, from flow/views.tcl")
parser.add_argument("late")
parser.add_argument("early")
args = parser.parse_args()

# Read the figures: {(port, kind, edge): (derated, bare, load, heavy bare, heavy load)}
figures = {}
with open(args.figures) as table:
    for line in table:
        if line.startswith("#") or not line.strip():
            continue
        port, kind, edge, *values = line.rstrip("\n").split("\t")
        figures[port, kind, edge] = tuple(None if value == "-" else float(value) for value in values)


def interpolate(axis, values, x):
    """Linear in the two nearest points, as an STA reads a one-axis table"""
    i = 1
    while i < len(axis) - 1 and axis[i] < x:
        i += 1
    x0, x1 = axis[i - 1], axis[i]
    return values[i - 1] + (values[i] - values[i - 1]) * (x - x0) / (x1 - x0)


def numbers(text):
    return [float(value) for value in text.split(",")]


def check_value(port, kind, edge, value):
    """Move a setup or hold margin by what the derates add at the port"""
    derated, bare = figures[port, kind, edge][:2]
    return value + (bare - derated if kind == "setup" else derated - bare)


def output_table(port, side, edge, axis, values):
    """Pass the table through the derated arrival at the port's own load.

    The slope of the table is corrected to the flat block's between the
    port's own load and the heavy one, and scaled by the derate of the whole
    path, which is the driver's own as long as every cell on the path has one
    derate."""
    derated, bare, load, heavy_bare, heavy_load = figures[port, side, edge]
    anchor = interpolate(axis, values, load)
    scale = derated / bare
    table_rise = interpolate(axis, values, heavy_load) - anchor
    correction = (heavy_bare - bare - table_rise) / (heavy_load - load)
    return [derated + scale * (value - anchor + correction * (x - load)) for x, value in zip(axis, values)]


# Rewrite the tables, once for each model
text = open(args.model).read().split("\n")
used = set()
for side, path in (("late", args.late), ("early", args.early)):
    lines = []
    pin = timing_type = table = axis = None
    for line in text:
        if match := re.match(r"library \((\S+)\)", line):
            name = match.group(1) + ("_early" if side == "early" else "")
            lines.append(f"/* {side} model: write_timing_model's arcs with the SDC's derates, by flow/views_liberty.py */")
            line = f"library ({name}) {{"
        elif match := re.match(r"\s*pin\(\"([^\"]+)\"\)", line):
            pin = match.group(1)
        elif match := re.match(r"\s*timing_type\s*:\s*(\w+)", line):
            timing_type = match.group(1)
        elif match := re.match(r"\s*(rise|fall)_constraint\(", line):
            table = match.group(1)
        elif match := re.match(r"\s*cell_(rise|fall)\(", line):
            table = match.group(1)
        elif re.match(r"\s*\w+\(", line) and not re.match(r"\s*(index_1|values)\(", line):
            table = None
        elif match := re.match(r"\s*index_1\(\"([^\"]+)\"\)", line):
            axis = numbers(match.group(1))
        elif (match := re.match(r"(\s*values\(\")([^\"]+)(\"\).*)", line)) and table:
            values = numbers(match.group(2))
            if timing_type in ("setup_rising", "hold_rising"):
                kind = timing_type.split("_")[0]
                if (pin, kind, table) not in figures:
                    sys.exit(f"views_liberty: no {kind} time for {pin} ({table}) in {args.figures}")
                values = [check_value(pin, kind, table, value) for value in values]
                used.add((pin, kind, table))
            elif timing_type == "rising_edge":
                if (pin, side, table) not in figures:
                    sys.exit(f"views_liberty: no {side} time for {pin} ({table}) in {args.figures}")
                values = output_table(pin, side, table, axis, values)
                used.add((pin, side, table))
            else:
                table = None
                lines.append(line)
                continue
            line = match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)
            table = None
        lines.append(line)
    with open(path, "w") as model:
        model.write("\n".join(lines))
    print(f"views_liberty: wrote {path}")

# Every timed edge must have found its arc
unused = sorted(set(figures) - used)
if unused:
    sys.exit(f"views_liberty: {len(unused)} timed edge(s) without an arc in {args.model}, first {unused[0]}")
print(f"views_liberty: moved {len(used)} arcs by the derates")
