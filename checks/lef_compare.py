#!/usr/bin/env python3
"""Compare the abstract of a drop-in block with the released one.

Usage: lef_compare.py RELEASED.lef NEW.lef MACRO [--pending FILE]

Compares the outline, every signal pin, every supply pin and the obstructions, shape by
shape, and exits 1 on any difference. A file that cannot be read or holds no such macro
also fails. With --pending, a kind of difference whose key (lp_lef_outline,
lp_lef_signal_pins, lp_lef_supply_pins, lp_lef_obstructions) the open-items file lists
is reported as PENDING and does not fail.
"""
import re
import sys


def read_macro(path, name):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL lef_compare: cannot read {path}: {error}")
    macro = None
    for index, line in enumerate(lines):
        if re.match(rf"\s*MACRO\s+{re.escape(name)}\s*$", line):
            macro = index
            break
    if macro is None:
        sys.exit(f"FAIL lef_compare: no macro {name} in {path}")
    outline = {}
    pins = {}
    obstructions = set()
    section = None
    pin = None
    layer = None
    for line in lines[macro + 1:]:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "END" and len(words) > 1 and words[1] == name:
            break
        if keyword in ("SIZE", "ORIGIN", "CLASS", "SYMMETRY"):
            if section is None:
                outline[keyword] = " ".join(words[1:-1])
            continue
        if keyword == "PIN":
            section, pin, layer = "pin", words[1], None
            pins[pin] = {"direction": "", "use": "SIGNAL", "shapes": set()}
        elif keyword == "OBS":
            section, layer = "obs", None
        elif keyword == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif keyword == "END" and section == "obs":
            section = None
        elif keyword == "DIRECTION" and section == "pin":
            pins[pin]["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            shape = (layer, keyword, tuple(round(float(value), 4) for value in words[1:-1] if value not in ("MASK",)))
            if section == "pin":
                pins[pin]["shapes"].add(shape)
            elif section == "obs":
                obstructions.add(shape)
            else:
                sys.exit(f"FAIL lef_compare: unparsed shape in {path}: {line.strip()}")
    if not pins:
        sys.exit(f"FAIL lef_compare: macro {name} in {path} has no pins")
    return outline, pins, obstructions


def main():
    arguments = sys.argv[1:]
    pending = set()
    if len(arguments) == 5 and arguments[3] == "--pending":
        try:
            pending = {line.split()[0] for line in open(arguments[4]) if line.strip() and not line.startswith("#")}
        except OSError as error:
            sys.exit(f"FAIL lef_compare: cannot read {arguments[4]}: {error}")
        arguments = arguments[:3]
    if len(arguments) != 3:
        sys.exit(__doc__)
    released, new, name = arguments
    old_outline, old_pins, old_obs = read_macro(released, name)
    new_outline, new_pins, new_obs = read_macro(new, name)
    findings = {"outline": [], "signal pins": [], "supply pins": [], "obstructions": []}

    for key in sorted(set(old_outline) | set(new_outline)):
        if old_outline.get(key) != new_outline.get(key):
            findings["outline"].append(f"{key} {old_outline.get(key)} -> {new_outline.get(key)}")
    for pin in sorted(set(old_pins) | set(new_pins)):
        old, fresh = old_pins.get(pin), new_pins.get(pin)
        use = (old or fresh)["use"]
        kind = "supply pins" if use in ("POWER", "GROUND") else "signal pins"
        if old is None or fresh is None:
            findings[kind].append(f"{pin} only in the {'new' if old is None else 'released'} abstract")
            continue
        if (old["direction"], old["use"]) != (fresh["direction"], fresh["use"]):
            findings[kind].append(f"{pin} {old['direction']} {old['use']} -> {fresh['direction']} {fresh['use']}")
        for shape in sorted(old["shapes"] - fresh["shapes"]):
            findings[kind].append(f"{pin} lost {shape}")
        for shape in sorted(fresh["shapes"] - old["shapes"]):
            findings[kind].append(f"{pin} gained {shape}")
    for shape in sorted(old_obs - new_obs):
        findings["obstructions"].append(f"lost {shape}")
    for shape in sorted(new_obs - old_obs):
        findings["obstructions"].append(f"gained {shape}")

    counts = {
        "outline": len(old_outline),
        "signal pins": sum(1 for pin in old_pins.values() if pin["use"] not in ("POWER", "GROUND")),
        "supply pins": sum(1 for pin in old_pins.values() if pin["use"] in ("POWER", "GROUND")),
        "obstructions": len(old_obs),
    }
    failed = 0
    for kind, items in findings.items():
        key = "lp_lef_" + kind.replace(" ", "_")
        if items and key in pending:
            print(f"PENDING lef_compare {kind}: {len(items)} shapes differ from the {counts[kind]} released ones, "
                  f"such as {items[0]}; listed in the open items as {key}")
        elif items:
            failed += 1
            print(f"FAIL lef_compare {kind}: {len(items)} shapes differ from the {counts[kind]} released ones, such as {items[0]}")
            for item in items[:10]:
                print(f"  {item}")
        else:
            print(f"PASS lef_compare {kind}: {counts[kind]} released entries, all equal")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
