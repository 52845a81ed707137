#!/usr/bin/env python3
"""Every logic cell of a placed block within reach of a spare cluster.

Usage: spare_reach.py DEF REACH_UM LEF...

Spare clusters are the components named spare_cluster<N>_*, each taken at the mean of
its cells' centres. Fill, tap and decap cells, macros and the spares themselves are not
logic cells. Fails when a logic cell's centre lies farther than REACH_UM from every
cluster, when no cluster is found, or when a component's cell has no size in the LEFs.
"""
import math
import re
import sys


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_path, reach, lefs = sys.argv[1], float(sys.argv[2]), sys.argv[3:]
    sizes = read_sizes(lefs)
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    clusters = {}
    cells = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            continue
        if master not in sizes:
            sys.exit(f"FAIL spare_reach: no size for {master} ({name})")
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(place.group(1)) / units + width / 2
        y = int(place.group(2)) / units + height / 2
        cluster = re.match(r"spare_cluster(\d+)_", name)
        if cluster:
            clusters.setdefault(cluster.group(1), []).append((x, y))
            continue
        if re.match(r"(FILLER|DECAP|TAP)", master) or master.startswith("fakeram") or name.startswith("spare_"):
            continue
        cells.append((name, x, y))
    if not clusters:
        sys.exit("FAIL spare_reach: no spare cluster in the layout")
    if not cells:
        sys.exit("FAIL spare_reach: no logic cell in the layout")
    centres = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for points in clusters.values()]
    worst = (0.0, "")
    beyond = 0
    for name, x, y in cells:
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        if distance > worst[0]:
            worst = (distance, name)
        if distance > reach:
            beyond += 1
    verdict = "PASS" if beyond == 0 else "FAIL"
    print(f"{verdict} spare_reach: {len(cells)} logic cells, {len(centres)} spare clusters, farthest cell "
          f"{worst[1]} at {worst[0]:.1f} um, {beyond} beyond {reach:.0f} um")
    sys.exit(0 if beyond == 0 else 1)


if __name__ == "__main__":
    main()
