#!/usr/bin/env python3
# Clock network slew against the clock-path limit

import argparse
import os

from check_result import fail, finish

CHECK = "clock-slew"
EDGES = ("rise", "fall")
SHOWN = 10


def read_report(path, level, out):
    """Header, clock-path limits, clocks and pins of one session's report."""
    if not os.path.isfile(path):
        fail(CHECK, level, f"no slew report {path}, so its session did not finish", out)
    header = {}
    limits = {}
    clocks = []
    pins = []
    end = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            try:
                if len(words) == 2 and words[0] in ("mode", "corner", "estimated", "unit"):
                    header[words[0]] = words[1]
                elif len(words) == 4 and words[0] == "limit" and words[2] in EDGES:
                    key = (words[1], words[2])
                    limits[key] = min(float(words[3]), limits.get(key, float("inf")))
                elif len(words) == 2 and words[0] == "clock":
                    clocks.append(words[1])
                elif len(words) in (6, 7) and words[0] == "pin":
                    slews = dict(zip(EDGES, (float(words[3]), float(words[4]))))
                    pins.append({"kind": words[1], "clocks": words[2].split(","), "slews": slews,
                                 "name": words[5], "at": words[6] if len(words) == 7 else None})
                elif len(words) == 2 and words[0] == "end":
                    end = int(words[1])
                else:
                    raise ValueError
            except ValueError:
                fail(CHECK, level, f"unparsed line in {path}: {line.strip()}", out)
    if set(header) != {"mode", "corner", "estimated", "unit"}:
        fail(CHECK, level, f"{path} lacks its mode, corner, wires or time unit", out)
    if header["unit"] != "ps":
        fail(CHECK, level, f"{path} is in {header['unit']}, not ps", out)
    if end is None or end != len(pins):
        fail(CHECK, level, f"{path} is cut short, so its session did not finish", out)
    if not pins:
        fail(CHECK, level, f"{path} has no clock pin", out)
    unknown = {clock for clock, _ in limits} - set(clocks)
    if unknown:
        fail(CHECK, level, f"{path} limits clocks that it does not have: {', '.join(sorted(unknown))}", out)
    return header, limits, clocks, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--reports", nargs="+", required=True, help="one slew report per mode and corner")
    parser.add_argument("--plan-limit", type=float, required=True,
                        help="ps, for every clock and edge that the constraints leave without a clock-path limit")
    parser.add_argument("--source", default="")
    parser.add_argument("--over", required=True, help="list of every pin over its limit")
    parser.add_argument("--out", help="figure file")
    args = parser.parse_args()

    # read every session
    runs = {}
    for path in args.reports:
        header, limits, clocks, pins = read_report(path, args.level, args.out)
        key = (header["mode"], header["corner"])
        if key in runs:
            fail(CHECK, args.level, f"two reports of {key[0]} at {key[1]}", args.out)
        runs[key] = (header, limits, clocks, pins)
    missing = [f"{mode} {corner}" for mode in args.modes for corner in args.corners if (mode, corner) not in runs]
    if missing:
        fail(CHECK, args.level, f"no slew report of {', '.join(missing)}", args.out)

    # compare every pin with the limit of each clock on it
    over_lines = []
    over_pins = set()
    over_runs = 0
    figures = []
    sources = set()
    used = set()
    any_estimated = False
    worst_overall = None
    for mode in args.modes:
        for corner in args.corners:
            header, limits, clocks, pins = runs[(mode, corner)]
            any_estimated |= header["estimated"] == "1"
            planned = sorted({clock for clock in clocks for edge in EDGES if (clock, edge) not in limits})
            if planned:
                print(f"{CHECK}: {mode} {corner}: the constraints set no clock-path limit on {', '.join(planned)}, "
                      f"so the plan's {args.plan_limit:g} ps applies (CLOCK_SLEW_LIMIT_PS)")
                sources.add("plan")
                used.add(args.plan_limit)
            if len(planned) < len(clocks):
                sources.add("constraints")
                used.update(limits.values())
            for clock in sorted({clock for clock, _ in limits}):
                values = {edge: limits[(clock, edge)] for edge in EDGES if (clock, edge) in limits}
                text = " and ".join(f"{value:g} ps {edge}" for edge, value in values.items())
                if len(set(values.values())) == 1 and len(values) == 2:
                    text = f"{values['rise']:g} ps"
                print(f"{CHECK}: {mode} {corner}: clock-path limit {text} on {clock} from the constraints")
            over = []
            worst = None
            for pin in pins:
                slew = max(pin["slews"].values())
                if worst is None or slew > worst[0]:
                    worst = (slew, pin)
                # keep the edge furthest over its limit
                misses = []
                for edge in EDGES:
                    limit = min(limits.get((clock, edge), args.plan_limit) for clock in pin["clocks"])
                    if pin["slews"][edge] > limit:
                        misses.append((pin["slews"][edge] - limit, pin["slews"][edge], limit, edge, pin))
                if misses:
                    over.append(max(misses, key=lambda entry: entry[0]))
            over.sort(key=lambda entry: entry[0], reverse=True)
            where = f" (at {worst[1]['at']})" if worst[1]["at"] else ""
            print(f"{CHECK}: {mode} {corner}: {len(pins)} clock pins, worst {worst[0]:.1f} ps at {worst[1]['kind']} "
                  f"{worst[1]['name']}{where}, {len(over)} over the limit")
            for excess, slew, limit, edge, pin in over[:SHOWN]:
                where = f" at {pin['at']}" if pin["at"] else ""
                print(f"{CHECK}:   {pin['name']} ({pin['kind']}{where}) {edge} {slew:.1f} ps, "
                      f"limit {limit:g} ps, {excess:.1f} ps over")
            if len(over) > SHOWN:
                print(f"{CHECK}:   and {len(over) - SHOWN} more, listed in {args.over}")
            over_runs += bool(over)
            for excess, slew, limit, edge, pin in over:
                over_pins.add(pin["name"])
                over_lines.append(f"{mode} {corner} {pin['name']} {pin['kind']} {edge} {slew:.1f} {limit:g} "
                                  f"{excess:.1f}{' ' + pin['at'] if pin['at'] else ''}\n")
            figures.append(f"{mode}_{corner}_worst_ps={worst[0]:.1f} {mode}_{corner}_over={len(over)}")
            if worst_overall is None or worst[0] > worst_overall[0]:
                worst_overall = (worst[0], mode, corner)

    # write the list of pins over their limits
    os.makedirs(os.path.dirname(args.over) or ".", exist_ok=True)
    with open(args.over, "w") as handle:
        handle.write("# mode corner pin kind edge slew_ps limit_ps over_ps [measured at]\n")
        handle.writelines(over_lines)

    # judge
    source = "+".join(sorted(sources))
    note = ", estimated wires of a database before routing" if any_estimated else ""
    slew, mode, corner = worst_overall
    against = f"the limit from the {' and the '.join(sorted(sources))}"
    misses = f"{len(over_pins)} pins over {against} in {over_runs} runs" if over_pins else f"no pin over {against}"
    text = f"worst clock-pin slew {slew:.1f} ps ({mode} {corner}) over {len(runs)} mode and corner runs, {misses}{note}"
    values = "/".join(f"{value:g}" for value in sorted(used))
    figure = f"limit={source} limit_ps={values} {' '.join(figures)} source={args.source}"
    if any_estimated:
        figure += " estimate"
    finish(CHECK, args.level, not over_lines, text, figure, args.out)


if __name__ == "__main__":
    main()
