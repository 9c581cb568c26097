#!/usr/bin/env python3
# Leakage of a level from its power report

import argparse
import json
import os

from check_result import fail, finish

CHECK = "leakage"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="report_power in JSON")
    parser.add_argument("--source", default="", help="database that the report was made from")
    parser.add_argument("--note", default="", help="what the figure leaves out")
    parser.add_argument("--out", help="figure file")
    args = parser.parse_args()

    # read the report
    if not os.path.isfile(args.report) or os.path.getsize(args.report) == 0:
        fail(CHECK, args.level, f"no power report {args.report}", args.out)
    try:
        with open(args.report) as handle:
            power = json.load(handle)
        leakage = {group: float(power[group]["leakage"]) for group in GROUPS}
    except (ValueError, KeyError, TypeError) as error:
        fail(CHECK, args.level, f"unreadable power report {args.report}: {error}", args.out)

    # split standard cells from macros
    cells = leakage["Total"] - leakage["Macro"] - leakage["Pad"]
    if cells <= 0.0:
        fail(CHECK, args.level, f"no standard-cell leakage in {args.report}", args.out)
    for group in GROUPS:
        print(f"{CHECK}:   {group:13} {leakage[group] * 1e6:10.3f} uW")

    # SRAM views exist at the typical corner only
    macros = leakage["Macro"] * 1e6
    note = ", macros an estimate from typical-only SRAM views" if macros > 0 else ""
    if args.note:
        note += f", {args.note}"
    text = f"TT leakage {leakage['Total'] * 1e6:.3f} uW, standard cells {cells * 1e6:.3f} uW, macros {macros:.3f} uW{note}"
    figure = f"leakage_uw={leakage['Total'] * 1e6:.3f} cells_uw={cells * 1e6:.3f} macros_uw={macros:.3f} source={args.source}"
    if macros > 0:
        figure += " macros=estimate"
    finish(CHECK, args.level, True, text, figure, args.out)


if __name__ == "__main__":
    main()
