#!/usr/bin/env python3
# Clock-path slew against the limit of the constraints

import argparse
import os
import re

from check_result import fail, finish

CHECK = "clock-slew"
LIMIT = re.compile(r"^\s*set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)\b(.*)$")


def clock_limits(modes, level):
    """Clock-path slew limit that each mode's constraints set."""
    limits = {}
    for entry in modes:
        mode, _, path = entry.partition("=")
        if not path:
            fail(CHECK, level, f"constraints given as {entry}, not MODE=FILE")
        if not os.path.isfile(path):
            fail(CHECK, level, f"no constraints {path}")
        with open(path) as handle:
            for line in handle:
                line = line.split("#", 1)[0]
                if "set_max_transition" not in line or "-clock_path" not in line:
                    continue
                match = LIMIT.match(line)
                if not match:
                    fail(CHECK, level, f"unparsed slew limit in {path}: {line.strip()}")
                limits[mode] = min(float(match.group(1)), limits.get(mode, float("inf")))
    return limits


def read_report(path, level):
    if not os.path.isfile(path):
        fail(CHECK, level, f"no slew report {path}")
    header = {}
    pins = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] in ("mode", "corner", "estimated"):
                header[words[0]] = words[1]
            elif len(words) == 3 and words[0] == "pin":
                pins.append((float(words[2]), words[1]))
            else:
                fail(CHECK, level, f"unparsed line in {path}: {line.strip()}")
    if len(header) != 3 or not pins:
        fail(CHECK, level, f"{path} lacks its mode, corner or clock pins")
    return header, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE for the constraints of every mode")
    parser.add_argument("--reports", nargs="*", default=[], help="one slew report per mode and corner")
    parser.add_argument("--out", help="figure file")
    args = parser.parse_args()

    # find the limit
    limits = clock_limits(args.sdc, args.level)
    if not limits:
        finish(CHECK, args.level, True, "the constraints set no clock-path slew limit, so nothing is measured",
               "limit=none", args.out)
    for mode, limit in sorted(limits.items()):
        print(f"{CHECK}: clock-path slew limit {limit:g} ps in mode {mode}")
    if not args.reports:
        fail(CHECK, args.level, "no routed database to measure the clock-path slew on", args.out)

    # compare every clock pin
    passed = True
    figures = []
    worst_overall = 0.0
    for path in args.reports:
        header, pins = read_report(path, args.level)
        if header["mode"] not in limits:
            print(f"{CHECK}: {header['mode']} {header['corner']}: no limit in this mode")
            continue
        limit = limits[header["mode"]]
        pins.sort(reverse=True)
        over = [pin for pin in pins if pin[0] > limit]
        passed &= not over
        worst_overall = max(worst_overall, pins[0][0])
        print(f"{CHECK}: {header['mode']} {header['corner']}: {len(pins)} clock pins, worst {pins[0][0]:.1f} ps at "
              f"{pins[0][1]}, {len(over)} over {limit:g} ps")
        for slew, name in over[:5]:
            print(f"{CHECK}:   {name} {slew:.1f} ps")
        figures.append(f"{header['mode']}_{header['corner']}_worst_ps={pins[0][0]:.1f} limit_ps={limit:g}")
    if not figures:
        fail(CHECK, args.level, "no slew report of a mode that has a limit", args.out)
    text = f"worst clock-pin slew {worst_overall:.1f} ps over {len(figures)} mode and corner runs"
    finish(CHECK, args.level, passed, text, " ".join(figures), args.out)


if __name__ == "__main__":
    main()
