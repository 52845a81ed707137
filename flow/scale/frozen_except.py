#!/usr/bin/env python3
# The except list of the ECO's [frozen] table, from the start's and the final DEF, written
# into the sign-off configuration between its BEGIN except and END except lines
import argparse
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")
MACROS = {"fakeram_256x64", "ulcomb_part"}
KIND = re.compile(r"\$_[A-Z0-9_]+$")
INDEX = re.compile(r"(\\\[[0-9]+\\\])+$")


def components(path):
    text = open(path).read()
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        sys.exit("frozen_except: no COMPONENTS in %s" % path)
    cells = {}
    for statement in match.group(1).split(";"):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-" or fields[2] in MACROS or FILL.match(fields[2]):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        cells[fields[1]] = (fields[2], place.groups() if place else None)
    if not cells:
        sys.exit("frozen_except: no standard cells in %s" % path)
    return cells


def bank(name):
    return INDEX.sub("", KIND.sub("", name))


def clock_sink(master):
    return master.startswith(("SDF", "DLL"))


def entry(name):
    return "    '%s'," % name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("config")
    args = parser.parse_args()
    start = components(args.start)
    final = components(args.final)

    removed = sorted(set(start) - set(final))
    added = sorted(set(final) - set(start))
    moved = sorted(n for n in set(start) & set(final) if start[n][1] != final[n][1])

    # A register whose inferred kind of flop changed keeps its cell under a new name.
    added_by_base = {KIND.sub("", n): n for n in added if clock_sink(final[n][0])}
    renamed = [(n, added_by_base[KIND.sub("", n)]) for n in removed
               if clock_sink(start[n][0]) and KIND.sub("", n) in added_by_base]
    renamed_old = {old for old, new in renamed}
    renamed_new = {new for old, new in renamed}

    start_banks = {bank(n) for n, (master, _) in start.items() if clock_sink(master)}
    flops = [n for n in added if final[n][0].startswith("SDF") and n not in renamed_new]
    whole_banks = sorted({bank(n) for n in flops if bank(n) not in start_banks})
    bits = [n for n in flops if bank(n) in start_banks]
    latches = [n for n in added if final[n][0].startswith("DLL")]
    leaves = [n for n in added if n.startswith("clkbuf_eco_")]

    unit_logic = [n for n in removed if n not in renamed_old and re.match(r"^u_\w+\.", n)]
    repair_cells = [n for n in removed if n not in renamed_old and n not in unit_logic]
    distance = max((abs(int(start[n][1][0]) - int(final[n][1][0])) + abs(int(start[n][1][1]) - int(final[n][1][1]))
                    for n in moved), default=0) / 1000.0

    lines = ["except = ["]
    lines.append("    # registers that the layer shifts add, each a new sink of the clock tree")
    lines += ["    '%s*'," % name for name in whole_banks]
    lines += [entry(n) for n in bits]
    if latches:
        lines.append("    # lockup latches of the chains that carry runs of the new APB flops, new clock sinks")
        lines += [entry(n) for n in latches]
    if leaves:
        lines.append("    # leaf buffers of the clock tree for new flops that no leaf within reach had room for")
        lines.append("    'clkbuf_eco_*',")
    if renamed:
        lines.append("    # registers that the patched netlist names by another kind of flop; each keeps its cell")
        for old, new in renamed:
            lines += [entry(old), entry(new)]
    if unit_logic:
        lines.append("    # gates of the read mux, the vector FIFO and the shift select that the patched netlist builds anew")
        lines += [entry(n) for n in unit_logic]
    if repair_cells:
        lines.append("    # repair buffers, hold cells and remapped gates on nets that the netlist update rebuilt")
        lines += [entry(n) for n in repair_cells]
    if moved:
        lines.append("    # start cells that the repair's legalization shifted, by %.3f um at most" % distance)
        lines += [entry(n) for n in moved]
    lines.append("]")

    text = open(args.config).read()
    block = re.compile(r"(^# BEGIN except[^\n]*\n).*?(^# END except)", re.S | re.M)
    if not block.search(text):
        sys.exit("frozen_except: no BEGIN except and END except lines in %s" % args.config)
    text = block.sub(lambda m: m.group(1) + "\n".join(lines) + "\n" + m.group(2), text)
    open(args.config, "w").write(text)
    print("frozen except: %d new flops (%d whole registers), %d latches, %d leaf buffers, %d renamed, "
          "%d removed, %d moved by %.3f um at most"
          % (len(flops), len(whole_banks), len(latches), len(leaves), len(renamed), len(removed), len(moved), distance))
    return 0


if __name__ == "__main__":
    sys.exit(main())
