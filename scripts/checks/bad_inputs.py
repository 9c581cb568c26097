#!/usr/bin/env python3
# Deliberately bad inputs for the checks' self-test

import argparse
import os
import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def write(folder, name, text, what):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"checks-selftest: {path}: {what}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the tile's synthesized netlist")
    parser.add_argument("--scan-netlist", required=True, help="the tile's stitched netlist")
    parser.add_argument("--tile-sdc", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--windows", required=True, help="dump windows of the idle-ratio check")
    parser.add_argument("--spare-manifest", help="spare stage manifest of a level with spare cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    missing = [path for path in (args.netlist, args.scan_netlist, args.tile_sdc) if not os.path.isfile(path)]
    if missing:
        sys.exit(f"checks-selftest: no {', '.join(missing)}")
    netlist = read(args.netlist)

    # turn every RVT cell into SLVT
    write(args.out, "slvt.v", re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", netlist), "all cells SLVT")

    # keep the ports and drop every cell
    header = re.split(r"^\s+\w+_ASAP7_75t_\w+\s", netlist, maxsplit=1, flags=re.M)[0]
    write(args.out, "empty.v", header + "endmodule\n", "no cell")

    # cut the reset pin off its register
    cut, count = re.subn(r"\(\s*rst_n\s*\)", "(1'bx)", netlist)
    if not count:
        sys.exit("checks-selftest: rst_n drives nothing in the netlist")
    write(args.out, "no_reset.v", cut, f"rst_n replaced by X at {count} pins")

    # leave one scan flop in capture during shift
    scan = read(args.scan_netlist)
    enables = list(re.finditer(r"\.SE\([^)]*\)", scan))
    if not enables:
        sys.exit("checks-selftest: no scan enable in the stitched netlist")
    middle = enables[len(enables) // 2]
    write(args.out, "scan_enable_cut.v", scan[:middle.start()] + ".SE(1'b0)" + scan[middle.end():],
          f"scan enable of flop {len(enables) // 2} of {len(enables)} tied low")

    # add a clock-path slew limit below the slew of the tile's clock gates
    write(args.out, "slew_limit.sdc", read(args.tile_sdc) + "\nset_max_transition -clock_path 40 [all_clocks]\n",
          "clock-path slew limit of 40 ps")

    # make the top's clocks ten times faster
    if os.path.isfile(args.top_sdc):
        fast = re.sub(r"(create_clock\b.*?-period\s+)([0-9.]+)",
                      lambda match: f"{match.group(1)}{float(match.group(2)) / 10:g}", read(args.top_sdc))
        write(args.out, "fast_clock.sdc", fast, "clocks ten times faster")
    else:
        print(f"checks-selftest: no {args.top_sdc}, so no fast-clock constraints")

    # swap the busy and idle windows
    if os.path.isfile(args.windows):
        lines = dict(line.split(None, 1) for line in read(args.windows).splitlines() if line.strip())
        write(args.out, "windows_swapped", f"busy {lines['idle']}\nidle {lines['busy']}\n", "busy and idle swapped")
    else:
        print(f"checks-selftest: no {args.windows}, so no swapped windows")

    # move the first spare cell of the manifest one site to the right
    if args.spare_manifest:
        if not os.path.isfile(args.spare_manifest):
            sys.exit(f"checks-selftest: no {args.spare_manifest}")
        lines = read(args.spare_manifest).splitlines()
        words = lines[1].split() if len(lines) > 1 else []
        if len(words) != 6:
            sys.exit(f"checks-selftest: no spare cell in {args.spare_manifest}")
        words[3] = f"{float(words[3]) + 0.054:.3f}"
        lines[1] = " ".join(words)
        write(args.out, "spares_moved.rpt", "\n".join(lines) + "\n", f"{words[1]} moved by one site in the manifest")


if __name__ == "__main__":
    main()
