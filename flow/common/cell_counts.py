#!/usr/bin/env python3
"""Cell counts of a flat netlist by unit and threshold flavour.

Usage: cell_counts.py NETLIST [UNIT=PREFIX ...]

A unit is the first level of an instance's name with its generate index taken
out (g_lane[3].u_lane becomes g_lane.u_lane); instances without a level belong
to the top module itself. Physical cells (taps, fill, decap) are counted apart.
"""

import collections
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL)|fakeram\w*)\s+(\\\S+|[\w$]+)\s*\(", re.M)


def unit_of(name):
    name = name.lstrip("\\")
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) < 2:
        return "(own logic)"
    head = re.sub(r"\[\d+\]", "", parts[0])
    second = re.sub(r"\[\d+\]", "", parts[1]) if head.startswith("g_") and len(parts) > 2 else ""
    return head + ("." + second if second else "")


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    units = collections.Counter()
    flops = collections.Counter()
    flavours = collections.Counter()
    physical = 0
    macros = 0
    for master, flavour, name in INSTANCE.findall(text):
        if master.startswith("fakeram"):
            macros += 1
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        unit = unit_of(name)
        units[unit] += 1
        flavours[flavour] += 1
        if master.startswith(("DFF", "SDF")):
            flops[unit] += 1
    total = sum(units.values())
    print(f"{'unit':<24} {'cells':>8} {'flops':>7}")
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        print(f"{unit:<24} {count:>8} {flops[unit]:>7}")
    print(f"{'total':<24} {total:>8} {sum(flops.values()):>7}")
    print(f"macros {macros}, physical cells {physical}")
    for flavour in ("R", "L", "SL"):
        share = 100.0 * flavours[flavour] / total if total else 0.0
        print(f"flavour {flavour}: {flavours[flavour]} cells, {share:.1f}%")


if __name__ == "__main__":
    main()
