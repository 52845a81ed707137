#!/usr/bin/env python3
"""Power of a partition by unit and by register group, from sign-off's per-instance table.

Usage: power_split.py INSTANCES.tsv ACTIVITY.tcl [OUT.txt]

Clock tree cells (the tree builder's clkbuf and clkload names and the clock gates) are
counted apart from the registers, and each register group's clock-pin rate and data rate
come from the activity that sign-off computed the power with.
"""
import collections
import csv
import re
import sys


def group_of(name):
    """Register group: the instance name without indices and the synthesis suffix."""
    stem = re.sub(r"\$_\w+_$", "", name)
    stem = re.sub(r"\[\d+\]", "[]", stem)
    return re.sub(r"_\d+_$", "", stem)


def unit_of(name):
    if name.startswith(("clkbuf", "clkload")):
        return "clock tree"
    first = name.split(".")[0]
    first = re.sub(r"\[\d+\]", "[]", first)
    if "." not in name:
        return "partition level"
    return first


def kind_of(name, cell):
    if cell.startswith("fakeram"):
        return "bank"
    if name.startswith(("clkbuf", "clkload")):
        return "clock buffer"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "register"
    if cell.startswith(("FILLER", "DECAP", "TAP")):
        return "fill"
    if cell.startswith("HB"):
        return "delay cell"
    if cell.startswith(("BUF", "INV")):
        return "buffer or inverter"
    return "gate"


def main():
    rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
    rate = {}
    for line in open(sys.argv[2]):
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if match:
            rate[match.group(1).replace("\\", "")] = float(match.group(2))
    out = open(sys.argv[3], "w") if len(sys.argv) > 3 else sys.stdout

    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    clock_rate = max((value for key, value in rate.items() if key == "clk"), default=0.0)
    for row in rows:
        name, cell = row["instance"], row["cell"]
        internal, switching, leakage, total = (float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w"))
        kind = kind_of(name, cell)
        entry = by_kind[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        if kind not in ("bank", "fill"):
            by_unit[unit_of(name)][kind] += total
        if kind == "register":
            group = groups[group_of(name)]
            group[0] += 1
            group[1] += total
            group[2] += rate.get(name + ".CLK", 0.0)
            group[3] += rate.get(name + ".QN", rate.get(name + ".Q", 0.0))
            group[4] += rate.get(name + ".D", 0.0)

    mw = 1e3
    logic = sum(entry[4] for kind, entry in by_kind.items() if kind not in ("bank", "fill"))
    print("Power by cell kind (mW; banks without the plan's charge)", file=out)
    print(f"{'kind':20s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}", file=out)
    for kind, entry in sorted(by_kind.items(), key=lambda item: -item[1][4]):
        if kind == "fill":
            continue
        print(f"{kind:20s} {entry[0]:7d} {entry[1]*mw:9.3f} {entry[2]*mw:9.3f} {entry[3]*mw:8.3f} {entry[4]*mw:8.3f}", file=out)
    print(f"{'logic':20s} {'':7s} {'':9s} {'':9s} {'':8s} {logic*mw:8.3f}", file=out)

    kinds = ["register", "clock buffer", "clock gate", "gate", "buffer or inverter", "delay cell"]
    print("\nPower by unit (mW)", file=out)
    print(f"{'unit':18s} " + " ".join(f"{kind[:12]:>12s}" for kind in kinds) + f" {'total':>8s}", file=out)
    for unit, values in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        print(f"{unit:18s} " + " ".join(f"{values.get(kind, 0.0)*mw:12.3f}" for kind in kinds)
              + f" {sum(values.values())*mw:8.3f}", file=out)

    print("\nRegister groups (power in mW; rates as a share of the clock's cycles)", file=out)
    print(f"{'group':42s} {'bits':>5s} {'power':>7s} {'clocked':>8s} {'D moves':>8s} {'Q moves':>8s}", file=out)
    cycles = clock_rate / 2 if clock_rate else 1.0
    for name, group in sorted(groups.items(), key=lambda item: -item[1][1]):
        count = group[0]
        print(f"{name:42s} {count:5d} {group[1]*mw:7.3f} {group[2]/2/count/cycles:8.3f} "
              f"{group[4]/count/cycles:8.3f} {group[3]/count/cycles:8.3f}", file=out)


if __name__ == "__main__":
    main()
