#!/usr/bin/env python3
# Threshold-voltage shares of a level

import argparse
import os
import re

from check_result import fail, finish
from verilog_netlist import Unreadable, read_modules

CHECK = "vt-share"
CELL = re.compile(r"^(\w+?)_ASAP7_75t_([A-Z]+)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def def_components(path, level):
    """Masters of the COMPONENTS section of a DEF, checked against its count."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise Unreadable(f"no COMPONENTS section in {path}")
    expected = int(match.group(1))
    masters = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"unparsed component in {path}: {statement.strip()[:80]}")
        masters.append(words[2])
    if len(masters) != expected:
        raise Unreadable(f"{path} declares {expected} components and lists {len(masters)}")
    return masters


def netlist_cells(path, level):
    """Leaf masters under the level's module of a Verilog netlist, submodules expanded."""
    modules = read_modules([path])
    if level not in modules:
        raise Unreadable(f"no module {level} in {path}")

    # expand submodules defined in the same file
    masters = []
    pending = [level]
    depth = 0
    while pending:
        depth += 1
        if depth > 100000:
            raise Unreadable(f"module hierarchy of {path} does not end")
        module = pending.pop()
        for master, _ in modules[module].instances.values():
            if master in modules:
                pending.append(master)
            else:
                masters.append(master)
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--db", required=True, help="DEF or Verilog netlist of the level")
    parser.add_argument("--max-slvt", type=float, default=32.0)
    parser.add_argument("--min-rvt", type=float, default=30.0)
    parser.add_argument("--out", help="figure file")
    args = parser.parse_args()

    # read the cells
    if not os.path.isfile(args.db):
        fail(CHECK, args.level, f"no database {args.db}", args.out)
    print(f"{CHECK}: reading {args.db}")
    try:
        if args.db.endswith(".def"):
            masters = def_components(args.db, args.level)
        elif args.db.endswith(".v"):
            masters = netlist_cells(args.db, args.level)
        else:
            raise Unreadable(f"{args.db} is neither a DEF nor a Verilog netlist")
    except Unreadable as error:
        fail(CHECK, args.level, str(error), args.out)

    # count standard cells by flavour
    counts = dict.fromkeys(FLAVOURS.values(), 0)
    physical = 0
    macros = {}
    for master in masters:
        match = CELL.match(master)
        if not match:
            macros[master] = macros.get(master, 0) + 1
            continue
        base, flavour = match.groups()
        if flavour not in FLAVOURS:
            fail(CHECK, args.level, f"cell {master} has no known threshold voltage", args.out)
        if base.startswith(PHYSICAL):
            physical += 1
            continue
        counts[FLAVOURS[flavour]] += 1
    total = sum(counts.values())
    if total == 0:
        fail(CHECK, args.level, f"no standard cell in {args.db}", args.out)
    shares = {name: 100.0 * count / total for name, count in counts.items()}
    print(f"{CHECK}: {total} standard cells, {physical} tap, fill and decap cells left out")
    for name in ("SLVT", "LVT", "RVT"):
        print(f"{CHECK}:   {name:4} {counts[name]:7d} {shares[name]:6.2f}%")
    for master, count in sorted(macros.items()):
        print(f"{CHECK}:   macro {master} x{count} left out")

    # judge
    passed = shares["SLVT"] <= args.max_slvt and shares["RVT"] >= args.min_rvt
    text = (f"SLVT {shares['SLVT']:.2f}% (at most {args.max_slvt:g}%), RVT {shares['RVT']:.2f}% "
            f"(at least {args.min_rvt:g}%), LVT {shares['LVT']:.2f}%, {total} cells")
    figure = (f"slvt_pct={shares['SLVT']:.2f} lvt_pct={shares['LVT']:.2f} rvt_pct={shares['RVT']:.2f} "
              f"cells={total} source={args.db}")
    finish(CHECK, args.level, passed, text, figure, args.out)


if __name__ == "__main__":
    main()
