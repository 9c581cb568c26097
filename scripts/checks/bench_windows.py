#!/usr/bin/env python3
# Busy and idle windows of a testbench run

import argparse
import re

from check_result import fail

CHECK = "idle-ratio"
NAMES = ("busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns")


def read_windows(path, level):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(CHECK, level, str(error))
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        fail(CHECK, level, f"the workload did not pass in {path}")
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (\S+)$", line)
        if match and match.group(1) in NAMES:
            figures[match.group(1)] = float(match.group(2))
    missing = [name for name in NAMES if name not in figures]
    if missing:
        fail(CHECK, level, f"{path} prints no {', '.join(missing)}")
    if not figures["busy_start_ns"] < figures["busy_end_ns"] <= figures["idle_start_ns"] < figures["idle_end_ns"]:
        fail(CHECK, level, f"windows out of order in {path}: {figures}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True, help="log of the workload run")
    parser.add_argument("--busy-slice-ns", type=float, default=0.0, help="dump only this much of the busy window's middle")
    parser.add_argument("--plusargs", help="write the dump windows as plusargs")
    parser.add_argument("--windows", help="write the dump windows in ps, one line each")
    parser.add_argument("--same-as", help="log of an earlier run that must print the same windows")
    args = parser.parse_args()

    figures = read_windows(args.log, args.level)
    print(f"{CHECK}: busy {figures['busy_start_ns']:.3f} to {figures['busy_end_ns']:.3f} ns, "
          f"idle {figures['idle_start_ns']:.3f} to {figures['idle_end_ns']:.3f} ns")

    # compare with the first run
    if args.same_as:
        earlier = read_windows(args.same_as, args.level)
        if earlier != figures:
            fail(CHECK, args.level, f"the dumped run moved its windows: {earlier} against {figures}")

    # write the windows to dump
    if args.plusargs:
        busy_from, busy_to = figures["busy_start_ns"], figures["busy_end_ns"]
        if 0.0 < args.busy_slice_ns < busy_to - busy_from:
            middle = (busy_from + busy_to) / 2.0
            busy_from, busy_to = middle - args.busy_slice_ns / 2.0, middle + args.busy_slice_ns / 2.0
        print(f"{CHECK}: busy window dumped from {busy_from:.3f} to {busy_to:.3f} ns")
        with open(args.plusargs, "w") as handle:
            handle.write(f"+busy_from_ns={busy_from:.3f} +busy_to_ns={busy_to:.3f} "
                         f"+idle_from_ns={figures['idle_start_ns']:.3f} +idle_to_ns={figures['idle_end_ns']:.3f}\n")
        if args.windows:
            with open(args.windows, "w") as handle:
                handle.write(f"busy {round(busy_from * 1000)} {round(busy_to * 1000)}\n")
                handle.write(f"idle {round(figures['idle_start_ns'] * 1000)} {round(figures['idle_end_ns'] * 1000)}\n")


if __name__ == "__main__":
    main()
