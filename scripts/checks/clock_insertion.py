#!/usr/bin/env python3
# Clock insertion delay and skew over every sink

import argparse
import os

from check_result import fail, finish

CHECK = "clock-insertion"


def read_report(path, level):
    if not os.path.isfile(path):
        fail(CHECK, level, f"no arrival report {path}")
    corner = None
    estimated = None
    port = None
    sinks = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "corner":
                corner = words[1]
            elif len(words) == 2 and words[0] == "estimated":
                estimated = words[1] == "1"
            elif len(words) == 3 and words[0] == "port":
                port = float(words[2])
            elif len(words) == 3 and words[0] == "sink":
                sinks.append((float(words[2]), words[1]))
            else:
                fail(CHECK, level, f"unparsed line in {path}: {line.strip()}")
    if corner is None or estimated is None or port is None or not sinks:
        fail(CHECK, level, f"{path} lacks its corner, clock port or sinks")
    return corner, estimated, port, sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", nargs="+", required=True, help="one arrival report per corner")
    parser.add_argument("--max-insertion", type=float, default=600.0, help="ps")
    parser.add_argument("--max-skew", type=float, default=100.0, help="ps")
    parser.add_argument("--source", default="")
    parser.add_argument("--out", help="figure file")
    args = parser.parse_args()

    # judge each corner
    passed = True
    figures = []
    texts = []
    any_estimated = False
    for path in args.reports:
        corner, estimated, port, sinks = read_report(path, args.level)
        any_estimated |= estimated
        sinks.sort()
        earliest, latest = sinks[0], sinks[-1]
        insertion = latest[0] - port
        skew = latest[0] - earliest[0]
        ok = insertion <= args.max_insertion and skew <= args.max_skew
        passed &= ok
        print(f"{CHECK}: {corner}: {len(sinks)} sinks, insertion {insertion:.1f} ps at {latest[1]}, "
              f"earliest {earliest[0] - port:.1f} ps at {earliest[1]}, skew {skew:.1f} ps"
              f"{'' if ok else ' (over)'}")
        texts.append(f"{corner} insertion {insertion:.1f} ps skew {skew:.1f} ps")
        figures.append(f"{corner}_insertion_ps={insertion:.1f} {corner}_skew_ps={skew:.1f}")

    # Placed databases have no tree and estimated wires, so their figures are estimates.
    note = ", estimated parasitics on a placed database" if any_estimated else ""
    text = (f"{', '.join(texts)} (limits {args.max_insertion:g} ps and {args.max_skew:g} ps){note}")
    figure = " ".join(figures) + f" sinks={len(sinks)} source={args.source}" + (" estimate" if any_estimated else "")
    finish(CHECK, args.level, passed, text, figure, args.out)


if __name__ == "__main__":
    main()
