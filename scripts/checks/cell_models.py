#!/usr/bin/env python3
# Cell models for gate-level simulation

import argparse
import glob
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def module_names(path):
    with open(path) as source:
        return set(MODULE.findall(source.read()))


# Keep each module with the compiler directives that stand right above it.
def split_modules(text):
    pieces = re.split(r"(?=^`timescale)", text, flags=re.M)
    return [piece for piece in pieces if piece.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT Verilog models")
    parser.add_argument("--out", required=True, help="run-time folder for the model copies")
    parser.add_argument("--override", nargs="*", default=[], help="own models that replace kit cells")
    args = parser.parse_args()

    # read the kit models
    sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        sys.exit(f"cell models: FAIL no kit models in {args.kit}")
    replaced = set()
    for path in args.override:
        if not os.path.isfile(path):
            sys.exit(f"cell models: FAIL no model {path}")
        replaced |= module_names(path)

    # write one copy per threshold voltage
    os.makedirs(args.out, exist_ok=True)
    files = []
    count = 0
    for flavour in FLAVOURS:
        target = os.path.join(args.out, f"cells_{flavour}.v")
        with open(target, "w") as out:
            for path in sources:
                with open(path) as source:
                    text = source.read()
                for piece in split_modules(text):
                    names = MODULE.findall(piece)
                    if names:
                        name = names[0].replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
                        if name in replaced:
                            continue
                        piece = piece.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
                        count += 1
                    elif flavour != "R":
                        continue
                    out.write(piece)
        files.append(target)

    # list the copies and the own models
    with open(os.path.join(args.out, "cells.f"), "w") as listing:
        for path in files + [os.path.abspath(path) for path in args.override]:
            listing.write(path + "\n")
    print(f"cell models: {count} cells in {len(FLAVOURS)} flavours, {len(replaced)} replaced by own models, in {args.out}")


if __name__ == "__main__":
    main()
