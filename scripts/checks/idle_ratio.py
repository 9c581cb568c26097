#!/usr/bin/env python3
# Standard-cell power of the idle interval against the sustained run

import argparse
import glob
import json

from check_result import fail, finish

CHECK = "idle-ratio"


def cell_power(paths, level):
    """Standard-cell power of one window, summed over its dumped scopes, SRAM macros left out."""
    if not paths:
        fail(CHECK, level, "no power report of a window")
    total = 0.0
    for path in paths:
        try:
            with open(path) as handle:
                power = json.load(handle)
            total += float(power["Total"]["total"]) - float(power["Macro"]["total"]) - float(power["Pad"]["total"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(CHECK, level, f"unreadable power report {path}: {error}")
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", required=True, help="prefix of the power reports")
    parser.add_argument("--limit", type=float, default=15.0, help="percent")
    parser.add_argument("--activity", default="", help="what the activity came from")
    parser.add_argument("--out", help="figure file")
    args = parser.parse_args()

    # add up each window
    busy_reports = sorted(glob.glob(f"{args.reports}.busy.*.json"))
    idle_reports = sorted(glob.glob(f"{args.reports}.idle.*.json"))
    if len(busy_reports) != len(idle_reports):
        fail(CHECK, args.level, f"{len(busy_reports)} busy reports against {len(idle_reports)} idle ones", args.out)
    busy = cell_power(busy_reports, args.level)
    idle = cell_power(idle_reports, args.level)
    if busy <= 0.0:
        fail(CHECK, args.level, "no standard-cell power in the busy window", args.out)
    print(f"{CHECK}: standard cells {busy * 1e3:.4f} mW busy, {idle * 1e3:.4f} mW idle, SRAM macros left out")

    # judge
    ratio = 100.0 * idle / busy
    text = f"idle {ratio:.2f}% of the sustained run (at most {args.limit:g}%), activity from {args.activity}"
    figure = f"idle_ratio_pct={ratio:.2f} busy_mw={busy * 1e3:.4f} idle_mw={idle * 1e3:.4f} activity={args.activity}"
    finish(CHECK, args.level, ratio <= args.limit, text, figure, args.out)


if __name__ == "__main__":
    main()
