#!/usr/bin/env python3
"""Clock arrivals of a drop-in partition against the released one.

Usage: clock_rules.py RELEASED_DIR NEW_DIR

Each folder holds the port clock check's arrival lists of one partition at SS and FF
(ulcomb_part_ss.arrivals, ulcomb_part_ff.arrivals). The rules, at each corner:
  the mean arrival of all registers within 3 ps of the released mean;
  every port register that the released partition has within 10 ps of its released arrival;
  every port register within 30 ps of the new mean.
A missing or unparsed file fails.
"""
import os
import sys

MEAN_PS = 3.0
PORT_PS = 10.0
WINDOW_PS = 30.0


def read_arrivals(folder, corner):
    path = os.path.join(folder, f"ulcomb_part_{corner}.arrivals")
    registers = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL clock_rules: cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if len(words) != 4 or words[0] != "clk" or words[3] not in ("port", "core"):
            sys.exit(f"FAIL clock_rules: unparsed line in {path}: {line}")
        registers[words[1]] = (float(words[2]), words[3] == "port")
    if not registers:
        sys.exit(f"FAIL clock_rules: no register in {path}")
    return registers


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    released_dir, new_dir = sys.argv[1:]
    failures = 0
    for corner in ("ss", "ff"):
        released = read_arrivals(released_dir, corner)
        new = read_arrivals(new_dir, corner)
        released_mean = sum(time for time, _ in released.values()) / len(released)
        new_mean = sum(time for time, _ in new.values()) / len(new)
        shift = new_mean - released_mean
        verdict = "PASS" if abs(shift) <= MEAN_PS else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} clock_rules mean {corner}: {new_mean:.1f} ps over {len(new)} registers, "
              f"released {released_mean:.1f} ps over {len(released)}, {shift:+.1f} ps, limit {MEAN_PS:.0f} ps")

        ports = {name: time for name, (time, port) in new.items() if port}
        compared = [(time - released[name][0], name) for name, time in ports.items() if name in released]
        unmatched = sorted(name for name in ports if name not in released)
        worst = max(compared, key=lambda item: abs(item[0]))
        verdict = "PASS" if abs(worst[0]) <= PORT_PS else "FAIL"
        failures += verdict == "FAIL"
        beyond = sum(1 for offset, _ in compared if abs(offset) > PORT_PS)
        print(f"{verdict} clock_rules ports {corner}: {len(compared)} port registers against their released "
              f"arrival, worst {worst[0]:+.1f} ps at {worst[1]}, {beyond} beyond {PORT_PS:.0f} ps")
        if unmatched:
            print(f"INFO clock_rules ports {corner}: {len(unmatched)} port registers without a released twin, "
                  f"such as {unmatched[0]}, judged by the window alone")

        far = max(((time - new_mean, name) for name, time in ports.items()), key=lambda item: abs(item[0]))
        verdict = "PASS" if abs(far[0]) <= WINDOW_PS else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} clock_rules window {corner}: {len(ports)} port registers, farthest {far[0]:+.1f} ps "
              f"from the mean at {far[1]}, limit {WINDOW_PS:.0f} ps")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
