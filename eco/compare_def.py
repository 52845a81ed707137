#!/usr/bin/env python3
# Frozen standard cells that the ECO left in place, and the wires that it changed
import argparse
import re
import sys

# Macros and fill are left out of the count, since the ECO lays fill again around its
# cells. A resized cell that keeps its place counts as unmoved.
FILL = re.compile(r"^(FILLER|DECAP)")


def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        sys.exit("compare_def: no %s section" % section)
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path, macros):
    text = open(path).read()
    cells = {}
    for statement in statements(text, "COMPONENTS"):
        fields = statement.split()
        name, master = fields[1], fields[2]
        if master in macros or FILL.match(master):
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        cells[name] = (master, place.groups()[1:] if place else None)
    wires = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        routed = re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]
        wires[name] = {re.sub(r"\s+\+.*", "", part).strip() for part in routed}
    return cells, wires


def layers_of(parts):
    layers = set()
    for part in parts:
        tokens = part.split()
        if tokens:
            layers.add(tokens[0])
        via = re.search(r"\bVIA(\d)(\d)", part)
        if via:
            layers.add("V%s" % via.group(1))
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("changed")
    parser.add_argument("--min-unmoved", type=float, default=95.0)
    parser.add_argument("--macros", default="fakeram_256x64")
    args = parser.parse_args()
    macros = set(args.macros.split(","))

    frozen, frozen_wires = read_def(args.frozen, macros)
    changed, changed_wires = read_def(args.changed, macros)
    if not frozen:
        sys.exit("compare_def: no standard cells in %s" % args.frozen)

    removed = sorted(set(frozen) - set(changed))
    added = sorted(set(changed) - set(frozen))
    kept = set(frozen) & set(changed)
    resized = sorted(n for n in kept if frozen[n][0] != changed[n][0])
    moved = sorted(n for n in kept if frozen[n][1] != changed[n][1])
    unmoved = len(kept) - len(moved)
    share = 100.0 * unmoved / len(frozen)

    rerouted = sorted(n for n in set(frozen_wires) | set(changed_wires)
                      if frozen_wires.get(n, set()) != changed_wires.get(n, set()))
    touched = set()
    for name in rerouted:
        touched |= layers_of(frozen_wires.get(name, set()) ^ changed_wires.get(name, set()))

    print("frozen_standard_cells %d" % len(frozen))
    print("cells_added %d" % len(added))
    print("cells_removed %d" % len(removed))
    print("cells_resized %d" % len(resized))
    print("cells_moved %d" % len(moved))
    for name in moved[:20]:
        print("  moved %s %s -> %s" % (name, " ".join(frozen[name][1] or ()), " ".join(changed[name][1] or ())))
    print("nets_rerouted %d" % len(rerouted))
    print("layers_touched %s" % " ".join(sorted(touched)))
    print("unmoved_cells %d" % unmoved)
    print("unmoved_pct %.2f" % share)
    if share < args.min_unmoved:
        print("FAIL unmoved %.2f%% of the frozen standard cells, below %.1f%%" % (share, args.min_unmoved))
        return 1
    print("PASS unmoved %.2f%% of the frozen standard cells, at least %.1f%%" % (share, args.min_unmoved))
    return 0


if __name__ == "__main__":
    sys.exit(main())
