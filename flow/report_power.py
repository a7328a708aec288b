#!/usr/bin/env python3
"""Power by group and clock gating at the workload

Reads sign-off's power run (power/instances.tsv, one row an instance, at
TT with the workload's activity) and the activity it annotated
(activity/activity.tcl), from sign-off's folder of one build, and prints
power by group, the flops by clock duty, the register groups that are
clocked in cycles in which they hold their value, and each clock gate's
duty. A measurement, not a check. It fails on a missing file or on a line
that it cannot read.

    flow/report_power.py build/signoff/neuron_engine [--groups 40]
"""

import argparse
import collections
import re
import sys
from pathlib import Path

# Sign-off adds this to each SRAM's own model power (the specification's
# drop analysis figure, which sign-off also adds to its power figure)
SRAM_ADDED_MW = 2.5

SET_LINE = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as lines:
        for line in lines:
            line = line.rstrip("\n")
            if not line.startswith("set "):
                continue
            match = SET_LINE.match(line)
            if not match:
                sys.exit(f"report_power: unread line in {path}: {line[:120]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        sys.exit(f"report_power: no activity for clk in {path}")
    return activity


def read_instances(path):
    rows = []
    with open(path) as lines:
        header = next(lines).rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"report_power: unexpected header in {path}: {header}")
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"report_power: unread line in {path}: {line[:120]}")
            name, cell = fields[0].replace("\\", ""), fields[1]
            rows.append((name, cell, *map(float, fields[2:])))
    return rows


def group_of(name, cell):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "taps and fill"
    if name.startswith("hold"):
        return "hold cells"
    if name.startswith("clkload"):
        return "clock-tree dummy loads"
    if name.startswith("clkbuf") or name.startswith("delaybuf"):
        return "clock-tree buffers and wires"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("DFF", "SDF")):
        return "flops"
    return "other logic"


def vt_of(cell):
    if cell.endswith("_SL"):
        return "SLVT"
    if cell.endswith("_L"):
        return "LVT"
    if cell.endswith("_R"):
        return "RVT"
    return "other"


def register_group(name):
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"g_lane\[\d+\]", "g_lane[*]", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def main():
    parser = argparse.ArgumentParser(description="power by group and clock gating at the workload")
    parser.add_argument("signoff_dir", type=Path)
    parser.add_argument("--groups", type=int, default=40, help="register groups to list")
    args = parser.parse_args()

    activity = read_activity(args.signoff_dir / "activity" / "activity.tcl")
    rows = read_instances(args.signoff_dir / "power" / "instances.tsv")
    clock_rate = activity["clk"][0]

    # power by group
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    leakage = collections.defaultdict(float)
    for name, cell, internal, switching, leak, total in rows:
        group = groups[group_of(name, cell)]
        group[0] += 1
        group[1] += internal
        group[2] += switching
        group[3] += leak
        group[4] += total
        if not cell.startswith("fakeram"):
            leakage[vt_of(cell)] += leak
    srams = groups["SRAMs"][0]
    model_total = sum(group[4] for group in groups.values()) * 1e3
    logic = model_total - groups["SRAMs"][4] * 1e3
    print("Power at TT with the workload, by group (mW)")
    print(f"{'group':32s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}")
    for key, group in sorted(groups.items(), key=lambda item: -item[1][4]):
        if group[4] == 0.0:
            continue
        print(f"{key:32s} {group[0]:7d} {group[1] * 1e3:9.3f} {group[2] * 1e3:9.3f} {group[3] * 1e3:8.3f} {group[4] * 1e3:8.3f}")
    print(f"{'SRAMs, added by sign-off':32s} {srams:7d} {'':9s} {'':9s} {'':8s} {srams * SRAM_ADDED_MW:8.3f}")
    print(f"logic (all but the SRAMs): {logic:.3f} mW")
    print(f"total with the added SRAM power: {model_total + srams * SRAM_ADDED_MW:.3f} mW")
    print("leakage of the logic by threshold (mW): "
          + ", ".join(f"{vt} {value * 1e3:.3f}" for vt, value in sorted(leakage.items())))
    print()

    # flops by clock duty, and register groups
    flops = []
    for name, cell, internal, switching, leak, total in rows:
        if not cell.startswith(("DFF", "SDF")):
            continue
        clock = activity.get(name + ".CLK")
        output = activity.get(name + ".QN", activity.get(name + ".Q"))
        if clock is None or output is None:
            sys.exit(f"report_power: no activity at the clock or output of {name}")
        # two clock edges a cycle; one output edge is one change of value
        flops.append((name, total, clock[0] / clock_rate, 2.0 * output[0] / clock_rate))
    buckets = collections.defaultdict(lambda: [0, 0.0])
    for name, total, duty, changes in flops:
        key = ("every cycle" if duty > 0.99 else "over half" if duty > 0.5 else
               "10 to 50%" if duty > 0.1 else "1 to 10%" if duty > 0.01 else "under 1%")
        buckets[key][0] += 1
        buckets[key][1] += total
    print("Flops by the share of cycles in which they are clocked")
    for key in ("every cycle", "over half", "10 to 50%", "1 to 10%", "under 1%"):
        count, power = buckets.get(key, [0, 0.0])
        print(f"  {key:12s} {count:6d} flops {power * 1e3:7.3f} mW")
    print()

    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, total, duty, changes in flops:
        group = registers[register_group(name)]
        group[0] += 1
        group[1] += total
        group[2] += duty
        group[3] += changes
    print("Register groups by power: flops, mW, share of cycles clocked, and changes a cycle")
    print("(clocked less changed is the share of cycles in which a flop is clocked and holds its value)")
    for key, (count, power, duty, changes) in sorted(registers.items(), key=lambda item: -item[1][1])[:args.groups]:
        held = duty / count - changes / count
        print(f"  {power * 1e3:7.3f} {count:6d} clocked {duty / count:6.3f} changes {changes / count:7.4f}"
              f" held {held:6.3f}  {key}")
    print()

    # clock gates
    gates = []
    for name, cell, internal, switching, leak, total in rows:
        if cell.startswith("ICG"):
            output = activity.get(name + ".GCLK")
            if output is None:
                sys.exit(f"report_power: no activity at {name}/GCLK")
            gates.append((register_group(name), output[0] / clock_rate))
    by_kind = collections.defaultdict(list)
    for key, duty in gates:
        by_kind[key].append(duty)
    print("Clock gates: count and share of cycles enabled (mean, lowest, highest)")
    for key, duties in sorted(by_kind.items()):
        print(f"  {len(duties):4d} {sum(duties) / len(duties):6.3f} {min(duties):6.3f} {max(duties):6.3f}  {key}")


if __name__ == "__main__":
    main()
