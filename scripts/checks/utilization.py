#!/usr/bin/env python3
# Standard-cell utilization of a placed level

import argparse
import os
import re

from check_result import fail, finish

CHECK = "utilization"
PHYSICAL = ("FILLER", "DECAP")
CELL = re.compile(r"^\w+_ASAP7_75t_[A-Z]+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="areas written by the layout session")
    parser.add_argument("--target", type=float, help="utilization target in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from the target in points")
    parser.add_argument("--source", default="")
    parser.add_argument("--out", help="figure file")
    args = parser.parse_args()

    # read the areas
    if not os.path.isfile(args.report):
        fail(CHECK, args.level, f"no area report {args.report}", args.out)
    core = None
    unplaced = None
    cells = 0.0
    left_out = 0.0
    macros = 0.0
    count = 0
    with open(args.report) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "core_area_um2" and len(words) == 2:
                core = float(words[1])
            elif words[0] == "unplaced_cells" and len(words) == 2:
                unplaced = int(words[1])
            elif words[0] == "master" and len(words) == 5:
                name, kind, number, area = words[1], words[2], int(words[3]), float(words[4])
                if kind.startswith("BLOCK"):
                    macros += number * area
                elif not CELL.match(name):
                    fail(CHECK, args.level, f"master {name} of type {kind} is neither a cell nor a macro", args.out)
                elif name.startswith(PHYSICAL):
                    left_out += number * area
                else:
                    cells += number * area
                    count += number
            else:
                fail(CHECK, args.level, f"unparsed line in {args.report}: {line.strip()}", args.out)
    if not core or unplaced is None or count == 0:
        fail(CHECK, args.level, f"no core area, placement count or cells in {args.report}", args.out)
    if unplaced:
        fail(CHECK, args.level, f"{unplaced} cells are not placed in {args.source}", args.out)

    # judge against the core less its macros
    free = core - macros
    utilization = 100.0 * cells / free
    print(f"{CHECK}: core {core:.2f} um2, macros {macros:.2f} um2, standard cells {cells:.2f} um2 "
          f"({count} cells, taps included), fill and decap {left_out:.2f} um2 left out")
    figure = f"utilization_pct={utilization:.2f} cell_area_um2={cells:.2f} core_area_um2={free:.2f} source={args.source}"
    if args.target is None:
        finish(CHECK, args.level, True, f"{utilization:.2f}% of the core, no target at this level", figure, args.out)
    passed = abs(utilization - args.target) <= args.tolerance
    text = f"{utilization:.2f}% of the core (target {args.target:g}% within {args.tolerance:g} point)"
    finish(CHECK, args.level, passed, text, figure, args.out)


if __name__ == "__main__":
    main()
