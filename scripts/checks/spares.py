#!/usr/bin/env python3
# Spare cells of a routed level

import argparse
import os
import re

import numpy

from check_result import fail, finish

CHECK = "spares"
SHOWN = 10
CELL = "_ASAP7_75t_R"
KINDS = {
    "inv0": "INVx1", "inv1": "INVx1", "nand0": "NAND2x1", "nand1": "NAND2x1", "nor0": "NOR2x1", "nor1": "NOR2x1",
    "aoi": "AOI21x1", "oai": "OAI21x1", "xor": "XOR2x1", "buf": "BUFx2", "flop0": "SDFHx1", "flop1": "SDFHx1",
    "tie": "TIELOx1",
}
FLOP_KINDS = ("flop0", "flop1")
SCAN_PINS = ("CLK", "SE", "SI")
SPARE = re.compile(r"^spare_g(\d{2,})_(\w+)$")
TIE = re.compile(r"^TIE(LO|HI)x\d+_ASAP7_75t_[A-Z]+$")
CLOCK_CELL = re.compile(r"^(BUF|INV|HB\d|ICG)\w*_ASAP7_75t_[A-Z]+$")
MANIFEST_HEADER = ["group", "name", "master", "x_um", "y_um", "orientation"]
USED_HEADER = ["name", "master", "x_um", "y_um", "orientation", "function"]
DEF_ORIENTATIONS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270", "FN": "MY", "FE": "MYR90", "FS": "MX",
                    "FW": "MXR90"}


def read_report(path, level, out):
    """Units, rows, spare cells, their pins, drivers and clock paths from the layout session."""
    if not os.path.isfile(path):
        fail(CHECK, level, f"no spare report {path}, so its session did not finish", out)
    units = None
    rows = []
    spares = {}
    pins = {}
    steps = {}
    end = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            try:
                if len(words) == 2 and words[0] == "units":
                    units = int(words[1])
                elif len(words) == 9 and words[0] == "row":
                    rows.append({"name": words[1], "direction": words[2], "x": int(words[3]), "y": int(words[4]),
                                 "count": int(words[5]), "step": int(words[6]), "width": int(words[7]),
                                 "height": int(words[8])})
                elif len(words) == 9 and words[0] == "spare":
                    if words[1] in spares:
                        raise ValueError
                    spares[words[1]] = {"master": words[2], "status": words[3], "orientation": words[4],
                                        "box": tuple(int(word) for word in words[5:9])}
                elif len(words) == 6 and words[0] == "pin":
                    pins[(words[1], words[2])] = {"direction": words[3], "net": words[4], "count": int(words[5]),
                                                  "drivers": []}
                elif words[:1] == ["driver"] and (len(words) == 7 and words[3] == "cell" or
                                                  len(words) == 5 and words[3] == "port"):
                    pins[(words[1], words[2])]["drivers"].append(words[3:])
                elif len(words) == 4 and words[0] == "loads":
                    pins[(words[1], words[2])]["load_count"] = int(words[3])
                    pins[(words[1], words[2])]["loads"] = []
                elif words[:1] == ["load"] and (len(words) == 7 and words[3] == "cell" or
                                                len(words) == 5 and words[3] == "port"):
                    pins[(words[1], words[2])]["loads"].append(words[3:])
                elif words[:1] == ["step"] and len(words) >= 6 and words[4] in ("port", "cell", "stop"):
                    path_steps = steps.setdefault((words[1], words[2]), [])
                    if int(words[3]) != len(path_steps) + 1:
                        raise ValueError
                    path_steps.append(words[4:])
                elif len(words) == 4 and words[0] == "end":
                    end = tuple(int(word) for word in words[1:])
                else:
                    raise ValueError
            except (ValueError, KeyError):
                fail(CHECK, level, f"unparsed line in {path}: {line.strip()}", out)
    if units is None:
        fail(CHECK, level, f"{path} lacks the database units", out)
    if end != (len(rows), len(spares), len(pins)):
        fail(CHECK, level, f"{path} is cut short, so its session did not finish", out)
    for key, pin in pins.items():
        if len(pin["drivers"]) != pin["count"]:
            fail(CHECK, level, f"{path} lists {len(pin['drivers'])} of the {pin['count']} drivers of {'/'.join(key)}",
                 out)
        if "loads" in pin and len(pin["loads"]) != pin["load_count"]:
            fail(CHECK, level, f"{path} lists {len(pin['loads'])} of the {pin['load_count']} loads of {'/'.join(key)}",
                 out)
    return units, rows, spares, pins, steps


def read_manifest(path, level, out):
    """Spare cells as the spare stage placed them, by name."""
    if not os.path.isfile(path):
        fail(CHECK, level, f"no manifest {path}", out)
    placed = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != MANIFEST_HEADER:
        fail(CHECK, level, f"{path} does not start with the header '{' '.join(MANIFEST_HEADER)}'", out)
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        try:
            if len(words) != 6 or words[1] in placed:
                raise ValueError
            placed[words[1]] = {"group": words[0], "master": words[2], "x": float(words[3]), "y": float(words[4]),
                                "orientation": words[5]}
        except ValueError:
            fail(CHECK, level, f"unparsed line in {path}: {line.strip()}", out)
    return placed


def read_used(path, level, out):
    """Spare cells that the ECO stage connected, by name."""
    if not os.path.isfile(path):
        fail(CHECK, level, f"no list of used spares {path}", out)
    used = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != USED_HEADER:
        fail(CHECK, level, f"{path} does not start with the header '{' '.join(USED_HEADER)}'", out)
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        try:
            if len(words) < 6 or words[0] in used:
                raise ValueError
            used[words[0]] = {"master": words[1], "x": float(words[2]), "y": float(words[3]),
                              "orientation": words[4], "function": " ".join(words[5:])}
        except ValueError:
            fail(CHECK, level, f"unparsed line in {path}: {line.strip()}", out)
    return used


def orientation(name):
    return DEF_ORIENTATIONS.get(name, name)


def group_number(text):
    """Group number of a manifest's group column, written as NN or gNN."""
    match = re.fullmatch(r"g?(\d+)", text)
    return int(match.group(1)) if match else None


def farthest_site(rows, boxes, units):
    """Distance from the centre of every site to the nearest group box, and the worst site."""
    left, bottom, right, top = (numpy.array([box[side] for box in boxes], dtype=float) / units for side in range(4))
    worst = None
    sites = 0
    for row in rows:
        if row["count"] == 0:
            continue
        sites += row["count"]
        x = (row["x"] + numpy.arange(row["count"]) * row["step"] + row["width"] / 2) / units
        y = (row["y"] + row["height"] / 2) / units
        rise = numpy.maximum(numpy.maximum(bottom - y, y - top), 0.0)
        distance = numpy.full(x.shape, numpy.inf)
        nearest = numpy.full(x.shape, -1)

        # Take the groups from the nearest in y up. A group no nearer in y than the row's farthest
        # site can bring no site closer, and a row whose farthest site is already within the worst
        # so far cannot hold the worst.
        for group in numpy.argsort(rise, kind="stable"):
            farthest = distance.max()
            if rise[group] >= farthest or worst is not None and farthest <= worst[0]:
                break
            across = numpy.maximum(numpy.maximum(left[group] - x, x - right[group]), 0.0)
            reach = numpy.hypot(across, rise[group])
            closer = reach < distance
            distance = numpy.where(closer, reach, distance)
            nearest = numpy.where(closer, group, nearest)
        index = int(distance.argmax())
        if worst is None or distance[index] > worst[0]:
            worst = (float(distance[index]), float(x[index]), float(y), row["name"], int(nearest[index]))
    return worst, sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="spare cells written by the layout session")
    parser.add_argument("--manifest", required=True, help="spare cells written by the spare stage")
    parser.add_argument("--reach-um", type=float, required=True,
                        help="largest distance from a placement site to the nearest spare group")
    parser.add_argument("--clock", default="clk", help="clock port of the spare flops")
    parser.add_argument("--used", help="spare cells that a metal-only ECO connected, which need not stay tied")
    parser.add_argument("--source", default="")
    parser.add_argument("--out", help="figure file")
    args = parser.parse_args()
    units, rows, spares, pins, steps = read_report(args.report, args.level, args.out)
    placed = read_manifest(args.manifest, args.level, args.out)
    used = read_used(args.used, args.level, args.out) if args.used else None
    in_use = set(used or ())
    problems = {}

    def problem(kind, text):
        problems.setdefault(kind, []).append(text)

    # sort the spare cells into groups
    groups = {}
    for name, spare in spares.items():
        match = SPARE.match(name)
        if not match or match.group(2) not in KINDS:
            problem("name", f"{name} is no spare_gNN_<kind> name")
            continue
        groups.setdefault(match.group(1), {})[match.group(2)] = name
        if spare["master"] != KINDS[match.group(2)] + CELL:
            problem("master", f"{name} is a {spare['master']}, not a {KINDS[match.group(2)] + CELL}")
    for number, members in sorted(groups.items()):
        missing = [kind for kind in KINDS if kind not in members]
        if missing:
            problem("group", f"group {number} lacks {' '.join(missing)}")
    masters = {}
    for spare in spares.values():
        masters[spare["master"]] = masters.get(spare["master"], 0) + 1
    print(f"{CHECK}: {len(groups)} groups, {len(spares)} spare cells: "
          + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    if not groups:
        problem("none", "the level holds no spare group")

    # judge the inputs
    tied = 0
    driven = 0
    used_inputs = 0
    used_tied = 0
    for (name, pin), connection in sorted(pins.items()):
        if connection["direction"] == "OUTPUT":
            continue
        if connection["direction"] != "INPUT":
            problem("pin", f"{name}/{pin} is an {connection['direction']} pin")
            continue
        match = SPARE.match(name)
        scan = bool(match) and match.group(2) in FLOP_KINDS and pin in SCAN_PINS
        drivers = connection["drivers"]
        if scan:
            if connection["net"] == "-" or not drivers:
                problem("scan", f"{name}/{pin} is on no driven net ({connection['net']})")
            else:
                driven += 1
            continue
        ties = [driver for driver in drivers if driver[0] == "cell" and TIE.match(driver[3])]
        if name in in_use:
            if connection["net"] == "-" or len(drivers) != 1:
                sources = ", ".join(" ".join(driver[1:]) for driver in drivers) or "nothing"
                problem("used", f"used spare {name}/{pin} on net {connection['net']} is driven by {sources}")
            else:
                used_inputs += 1
                used_tied += len(ties)
            continue
        if connection["net"] == "-" or not drivers or len(ties) != len(drivers):
            sources = ", ".join(" ".join(driver[1:]) for driver in drivers) or "nothing"
            unlisted = ", and it is not in the used list" if used is not None else ""
            problem("tie", f"{name}/{pin} on net {connection['net']} is driven by {sources}{unlisted}")
        else:
            tied += 1
    print(f"{CHECK}: {tied} gate and flop data inputs tied, {driven} flop clock and scan pins on driven nets")
    if used is not None:
        print(f"{CHECK}: {used_inputs} inputs of used spares on nets with one driver, {used_tied} of them tied")

    # judge the outputs against the used list
    # A gate is in use when its output has a load and a flop when its D is not tied. The tie is
    # in use when it drives more than spare cells.
    if used is not None:
        for (name, pin), connection in sorted(pins.items()):
            match = SPARE.match(name)
            if connection["direction"] != "OUTPUT" or not match or match.group(2) in FLOP_KINDS:
                continue
            if connection["net"] != "-" and "loads" not in connection:
                fail(CHECK, args.level, f"{args.report} lists no loads of {name}/{pin}", args.out)
            loads = connection.get("loads", [])
            if match.group(2) == "tie":
                loads = [load for load in loads if load[0] != "cell" or not SPARE.match(load[1])]
                if loads and name not in in_use:
                    problem("unlisted", f"{name}/{pin} drives {' '.join(loads[0][1:])} and {len(loads) - 1} more "
                                        f"cells and ports, but is not in the used list")
            elif name in in_use and not loads:
                problem("used", f"used spare {name}/{pin} drives nothing")
            elif loads and name not in in_use:
                problem("unlisted", f"{name}/{pin} drives {' '.join(loads[0][1:])} and {len(loads) - 1} more "
                                    f"cells and ports, but is not in the used list")
        for name in sorted(in_use & set(spares)):
            match = SPARE.match(name)
            if not match or match.group(2) not in FLOP_KINDS:
                continue
            drivers = pins.get((name, "D"), {}).get("drivers", [])
            if drivers and all(driver[0] == "cell" and TIE.match(driver[3]) for driver in drivers):
                problem("used", f"used spare {name} still has D tied")

    # follow each spare flop's clock back to the clock port
    traced = 0
    for name in sorted(spares):
        match = SPARE.match(name)
        if not match or match.group(2) not in FLOP_KINDS:
            continue
        path = steps.get((name, "CLK"))
        if not path:
            problem("clock", f"{name}/CLK has no clock path in the report")
            continue
        cells = [step for step in path if step[0] == "cell"]
        others = [step[2] for step in cells if not CLOCK_CELL.match(step[2])]
        if path[-1] != ["port", args.clock]:
            problem("clock", f"{name}/CLK does not reach port {args.clock}: {' '.join(path[-1])}")
        elif others:
            problem("clock", f"{name}/CLK reaches {args.clock} through {', '.join(others)}")
        else:
            traced += 1
    print(f"{CHECK}: {traced} spare flop clocks reach port {args.clock} through buffers, inverters and clock gates")

    # compare the layout with the manifest
    matched = 0
    for name, entry in sorted(placed.items()):
        spare = spares.get(name)
        if spare is None and name in in_use:
            problem("used", f"used spare {name} is not in the layout")
            continue
        if spare is None:
            problem("manifest", f"{name} of the manifest is not in the layout")
            continue
        match = SPARE.match(name)
        x = spare["box"][0] / units
        y = spare["box"][1] / units
        faults = []
        if not match or group_number(entry["group"]) != int(match.group(1)):
            faults.append(f"group {entry['group']} in the manifest")
        if spare["master"] != entry["master"]:
            faults.append(f"{spare['master']}, was {entry['master']}")
        if abs(x - entry["x"]) > 0.0005 or abs(y - entry["y"]) > 0.0005:
            faults.append(f"at ({x:.3f}, {y:.3f}), was ({entry['x']:.3f}, {entry['y']:.3f})")
        if orientation(spare["orientation"]) != orientation(entry["orientation"]):
            faults.append(f"turned {spare['orientation']}, was {entry['orientation']}")
        if spare["status"] != "FIXED":
            faults.append(f"{spare['status']}, not FIXED")
        if faults and name in in_use:
            problem("used", f"used spare {name}: {'; '.join(faults)}")
        elif faults:
            problem("manifest", f"{name}: {'; '.join(faults)}")
        else:
            matched += 1
    for name in sorted(set(spares) - set(placed)):
        problem("manifest", f"{name} of the layout is not in the manifest")
    print(f"{CHECK}: {matched} of {len(placed)} manifest lines match the layout in name, master, place, "
          f"orientation and FIXED status")

    # hold the used list to the manifest and count the used spares by type
    if used is not None:
        for name, entry in sorted(used.items()):
            listed = placed.get(name)
            if listed is None:
                problem("used", f"{name} of the used list is not in the manifest")
                continue
            faults = []
            if entry["master"] != listed["master"]:
                faults.append(f"{entry['master']}, was {listed['master']}")
            if abs(entry["x"] - listed["x"]) > 0.0005 or abs(entry["y"] - listed["y"]) > 0.0005:
                faults.append(f"at ({entry['x']:.3f}, {entry['y']:.3f}), was ({listed['x']:.3f}, {listed['y']:.3f})")
            if orientation(entry["orientation"]) != orientation(listed["orientation"]):
                faults.append(f"turned {entry['orientation']}, was {listed['orientation']}")
            if faults:
                problem("used", f"{name} in the used list: {'; '.join(faults)}")
        print(f"{CHECK}: {len(used)} used spares listed in {args.used}")
        for name, entry in sorted(used.items()):
            print(f"{CHECK}: {name} ({entry['master'].removesuffix(CELL)}) serves {entry['function']}")
        for master, count in sorted(masters.items()):
            kind = master.removesuffix(CELL)
            in_service = sum(1 for name, spare in spares.items() if spare["master"] == master and name in in_use)
            print(f"{CHECK}: used {kind} {in_service}, free {kind} {count - in_service}")

    # find the site farthest from a group
    number_order = sorted(groups)
    boxes = []
    for number in number_order:
        members = [spares[name]["box"] for name in groups[number].values()]
        boxes.append((min(box[0] for box in members), min(box[1] for box in members),
                      max(box[2] for box in members), max(box[3] for box in members)))
    unsupported = [row["name"] for row in rows if row["direction"] != "HORIZONTAL"]
    if unsupported:
        fail(CHECK, args.level, f"{len(unsupported)} rows are not horizontal, first {unsupported[0]}", args.out)
    if not rows:
        fail(CHECK, args.level, f"no row in {args.source or args.report}", args.out)
    worst = None
    if boxes:
        worst, sites = farthest_site(rows, boxes, units)
        if worst is None:
            fail(CHECK, args.level, f"the rows of {args.source or args.report} hold no site", args.out)
        reach, site_x, site_y, row_name, nearest = worst
        print(f"{CHECK}: farthest of {sites} sites is {reach:.3f} um from group {number_order[nearest]}, "
              f"at ({site_x:.3f}, {site_y:.3f}) in {row_name} (bound {args.reach_um:g} um)")
        if reach > args.reach_um:
            problem("reach", f"a site at ({site_x:.3f}, {site_y:.3f}) is {reach:.3f} um from the nearest group, "
                             f"above {args.reach_um:g} um")

    # list the problems and judge
    count = sum(len(texts) for texts in problems.values())
    for kind, texts in problems.items():
        for text in texts[:SHOWN]:
            print(f"{CHECK}: {text}")
        if len(texts) > SHOWN:
            print(f"{CHECK}: and {len(texts) - SHOWN} more of the same kind ({kind})")
    reach_text = f"{worst[0]:.3f}" if worst else "none"
    taken = len(in_use & set(spares))
    used_figure = f" used={taken}" if used is not None else ""
    figure = (f"groups={len(groups)} cells={len(spares)} reach_um={reach_text} bound_um={args.reach_um:g}"
              f"{used_figure} problems={count} source={args.source}")
    if count:
        first = next(iter(problems.values()))[0]
        finish(CHECK, args.level, False, f"{count} problem{'s' if count > 1 else ''}, first: {first}", figure, args.out)
    in_text = f", {taken} in use" if used is not None else ""
    finish(CHECK, args.level, True, f"{len(groups)} groups, {len(spares)} spare cells{in_text}, farthest site "
                                    f"{reach_text} um from a group (bound {args.reach_um:g} um)", figure, args.out)


if __name__ == "__main__":
    main()
