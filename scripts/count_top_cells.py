#!/usr/bin/env python3
# Top cells by unit

import argparse
import collections
import re
import sys

UNITS = [
    "u_track_input",
    "u_event_store",
    "u_pair_builder",
    "u_event_table",
    "u_feeder",
    "g_spine[*]",
    "u_collector",
    "u_output",
    "u_register_block",
    "u_csr_slave",
    "u_csr_bridge_core",
    "u_reset_control",
    "g_tile[*].u_clock_gate",
]
TILE_MASTER = "vtx_tile"
SRAM_PREFIX = "fakeram"
UNNAMED = re.compile(r"^(_\d+_|clockgate\$_\d+)$")
CLOCK_PINS = {"CLK", "clk"}
PORT = "<port>"
TILE = "<tile>"
SHARED = "shared"


class CountError(Exception):
    pass


def say(text):
    print(f"count-top-cells: {text}", flush=True)


# Read pin directions from the LEF files
def read_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
    if not directions:
        raise CountError("no MACRO found in the LEF files")
    return directions


def direction_of(directions, master, pin):
    pins = directions.get(master)
    if pins is None:
        raise CountError(f"no LEF macro {master}")
    base = re.sub(r"\[\d+\]$", "", pin)
    if base not in pins:
        raise CountError(f"no pin {pin} on LEF macro {master}")
    return pins[base]


def plain(name):
    return name.replace("\\", "").strip()


# Name the unit of an instance, or None for a cell that synthesis left unnamed
def unit_of(name):
    if UNNAMED.match(name):
        return None
    parts = name.split(".")
    if len(parts) < 2:
        raise CountError(f"instance {name} has no unit prefix")
    first = re.sub(r"\[\d+\]", "[*]", parts[0])
    if first == "g_tile[*]":
        return f"g_tile[*].{parts[1]}"
    return first


# Read the flat synthesized netlist
def read_netlist(path, directions):
    text = open(path).read()
    header = re.search(r"\bmodule\s+(\w+)\s*\(.*?\);", text, re.S)
    if not header:
        raise CountError(f"{path}: no module header")
    end = text.rfind("endmodule")
    if end < 0 or text.count("endmodule") != 1:
        raise CountError(f"{path}: expected exactly one flat module")
    body = text[header.end():end]
    instance_pattern = re.compile(r"^(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", re.S)
    connection_pattern = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if re.match(r"(wire|input|output|inout)\b", statement):
            continue
        if statement.startswith("assign"):
            raise CountError(f"{path}: assign statements are not handled: {statement[:60]}")
        match = instance_pattern.match(statement)
        if not match:
            raise CountError(f"{path}: unparsed statement: {statement[:80]}")
        master, name, connections = match.groups()
        name = plain(name)
        pins = []
        for connection in connection_pattern.finditer(connections):
            pin, expression = connection.groups()
            expression = expression.strip()
            if expression.startswith("{"):
                nets = [plain(net) for net in expression.strip("{} ").split(",")]
            else:
                nets = [plain(expression)]
            direction = direction_of(directions, master, pin)
            for net in nets:
                if re.match(r"\d+'[bh]", net) or not net:
                    continue
                pins.append((pin, direction, net))
        leftover = connection_pattern.sub("", connections).replace(",", "").strip()
        if leftover:
            raise CountError(f"{path}: unparsed connection on {name}: {leftover[:60]}")
        instances.append((name, master, pins))
    return instances


def is_macro(master):
    return master == TILE_MASTER or master.startswith(SRAM_PREFIX)


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


# Walk a cone of unnamed cells, nearest named cells first
def cone(start, neighbours, memo):
    stack = [(start, False)]
    while stack:
        name, expanded = stack.pop()
        if name in memo:
            continue
        found, pending = neighbours(name)
        waiting = [other for other in pending if other not in memo]
        if waiting and not expanded:
            stack.append((name, True))
            stack.extend((other, False) for other in waiting)
            continue
        units = set(found)
        for other in pending:
            units |= memo[other]
        memo[name] = frozenset(units)
    return memo[start]


# Give every synthesized cell a unit
def attribute(instances):
    unit = {}
    master_of = {}
    driver = {}
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for name, master, pins in instances:
        unit[name] = unit_of(name)
        master_of[name] = master
        for pin, direction, net in pins:
            if direction == "OUTPUT":
                if net in driver:
                    raise CountError(f"net {net} has two drivers")
                driver[net] = name
                outputs[name].append(net)
            else:
                loads[net].append(name)
                inputs[name].append(net)

    def tag(name):
        if master_of[name] == TILE_MASTER:
            return TILE
        return unit[name]

    def forward(name):
        found = set()
        pending = []
        for net in outputs[name]:
            if net not in loads:
                found.add(PORT)
            for load in loads[net]:
                if unit[load] is None:
                    pending.append(load)
                else:
                    found.add(tag(load))
        return found, pending

    def backward(name):
        found = set()
        pending = []
        for net in inputs[name]:
            if net not in driver:
                found.add(PORT)
                continue
            source = driver[net]
            if unit[source] is None:
                pending.append(source)
            else:
                found.add(tag(source))
        return found, pending

    forward_memo = {}
    backward_memo = {}
    final = {}
    rules = collections.Counter()
    for name, master, pins in instances:
        if unit[name] is not None:
            final[name] = unit[name]
            rules["named"] += 1
            continue
        ahead = cone(name, forward, forward_memo) - {PORT, TILE}
        if len(ahead) == 1:
            final[name] = next(iter(ahead))
            rules["by the registers it feeds"] += 1
            continue
        behind = cone(name, backward, backward_memo) - {PORT, TILE}
        if len(behind) == 1:
            final[name] = next(iter(behind))
            rules["by the registers that feed it"] += 1
            continue
        final[name] = SHARED
        rules[SHARED] += 1
    return final, rules


# Print cells and flops by unit
def print_synthesis(instances, final):
    cells = collections.Counter()
    flops = collections.Counter()
    macros = collections.Counter()
    for name, master, pins in instances:
        if is_macro(master):
            macros[master] += 1
            continue
        cells[final[name]] += 1
        if is_flop(master):
            flops[final[name]] += 1
    unknown = set(cells) - set(UNITS) - {SHARED}
    if unknown:
        raise CountError(f"cells in units that the table does not list: {sorted(unknown)}")
    print()
    print(f"{'unit':28s} {'cells':>8s} {'flops':>8s}")
    for unit in UNITS + [SHARED]:
        print(f"{unit:28s} {cells[unit]:8d} {flops[unit]:8d}")
    print(f"{'total':28s} {sum(cells.values()):8d} {sum(flops.values()):8d}")
    for master, count in sorted(macros.items()):
        print(f"macro {master}: {count}")


# Read the components and the connections of a DEF file
def read_def(path):
    components = {}
    nets = []
    declared = {}
    section = None
    current = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            head = re.match(r"(COMPONENTS|NETS)\s+(\d+)\s*;", stripped)
            if head:
                section = head.group(1)
                declared[section] = int(head.group(2))
                continue
            if stripped.startswith("END COMPONENTS"):
                section = None
                continue
            if stripped.startswith("END NETS"):
                if current is not None:
                    nets.append(current)
                break
            if section == "COMPONENTS" and stripped.startswith("- "):
                words = stripped.split()
                components[plain(words[1])] = words[2]
            elif section == "NETS":
                if stripped.startswith("- "):
                    if current is not None:
                        nets.append(current)
                    current = stripped
                    collecting = "+" not in stripped.split(")")[-1]
                elif collecting:
                    if stripped.startswith("+"):
                        collecting = False
                    else:
                        current += " " + stripped
    for section, count in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if declared.get(section) != count:
            raise CountError(f"{path}: {section} declares {declared.get(section)} and holds {count}")
    return components, nets


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inert(master):
    return master.startswith(("FILLER", "TAPCELL", "DECAP"))


# Sort what the layout added to the synthesized netlist
def print_layout(def_path, directions, instances, final):
    say(f"reading {def_path}")
    components, nets = read_def(def_path)
    synthesized = {name for name, master, pins in instances}
    connection_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    sinks_of = collections.defaultdict(list)
    driven_by_port = set()
    for net in nets:
        connections = [(plain(inst), pin) for inst, pin in connection_pattern.findall(net)]
        drivers = []
        others = []
        ports = []
        for inst, pin in connections:
            if inst == "PIN":
                ports.append(pin)
                continue
            if inst not in components:
                raise CountError(f"net {net.split()[1]} names unknown instance {inst}")
            if direction_of(directions, components[inst], pin) == "OUTPUT":
                drivers.append(inst)
            else:
                others.append((inst, pin))
        if len(drivers) > 1:
            raise CountError(f"net {net.split()[1]} has {len(drivers)} drivers")
        if not drivers:
            driven_by_port.update(inst for inst, pin in others)
            continue
        sinks_of[drivers[0]].extend(others)
        sinks_of[drivers[0]].extend((PORT, port) for port in ports)

    # Split the cells into kept, added and inert ones
    added = [name for name, master in components.items()
             if name not in synthesized and not is_inert(master)]
    added_set = set(added)
    kept = [name for name, master in components.items()
            if name in synthesized and not is_macro(master)]

    # Follow added buffers to the pins that they finally drive
    memo = {}

    def ends(name):
        stack = [(name, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            pending = [inst for inst, pin in sinks_of[current]
                       if inst in added_set and is_buffer(components[inst]) and inst not in memo]
            if pending and not expanded:
                stack.append((current, True))
                stack.extend((inst, False) for inst in pending)
                continue
            found = set()
            for inst, pin in sinks_of[current]:
                if inst == PORT:
                    found.add(("port", None))
                elif inst in added_set and is_buffer(components[inst]):
                    found |= memo[inst]
                else:
                    found.add((inst, pin))
            memo[current] = frozenset(found)
        return memo[name]

    def destination(name):
        places = set()
        units = set()
        for inst, pin in ends(name):
            if inst == "port":
                places.add("elsewhere")
                units.add(PORT)
            elif components[inst].startswith(SRAM_PREFIX):
                places.add("SRAM inputs")
            elif components[inst] == TILE_MASTER or final.get(inst) == "g_spine[*]":
                places.add("spines")
            else:
                places.add("elsewhere")
                units.add(final.get(inst, "new cells"))
        if len(places) == 1:
            place = next(iter(places))
        else:
            place = "elsewhere"
        if len(units) == 1:
            return place, next(iter(units))
        return place, "several units"

    # Sort each added cell by its kind and the pins it drives
    # Hold buffers are known only by the name that the repair gives them.
    kinds = collections.Counter()
    elsewhere = collections.defaultdict(collections.Counter)
    for name in added:
        master = components[name]
        if master.startswith("TIE"):
            kinds["tie cells"] += 1
        elif name.startswith("scan_out_buffer_"):
            kinds["scan output buffers"] += 1
        elif name in driven_by_port and re.search(r"_buffer\d*$", name):
            kinds["input buffers"] += 1
        elif not is_buffer(master):
            kinds["logic rebuilt by repair"] += 1
        elif ends(name) and all(inst != "port" and pin in CLOCK_PINS for inst, pin in ends(name)):
            kinds["clock tree buffers"] += 1
        else:
            kind = "hold buffers" if name.startswith("hold") else "repair buffers"
            place, unit = destination(name)
            kinds[f"{kind}, {place}"] += 1
            if place == "elsewhere":
                elsewhere[kind][unit] += 1
    order = ["hold buffers, SRAM inputs", "hold buffers, spines", "hold buffers, elsewhere",
             "repair buffers, SRAM inputs", "repair buffers, spines", "repair buffers, elsewhere",
             "clock tree buffers", "input buffers", "scan output buffers", "tie cells",
             "logic rebuilt by repair"]
    unknown = set(kinds) - set(order)
    if unknown:
        raise CountError(f"added cells of no listed kind: {sorted(unknown)}")
    # Print the kinds in a fixed order
    removed = len([name for name, master, pins in instances if not is_macro(master)]) - len(kept)
    print()
    print(f"{'kind':36s} {'cells':>8s}")
    print(f"{'synthesized cells kept':36s} {len(kept):8d}")
    for kind in order:
        print(f"{kind:36s} {kinds[kind]:8d}")
    total = len(kept) + sum(kinds.values())
    print(f"{'total':36s} {total:8d}")
    print(f"synthesized cells removed or rebuilt by repair: {removed}")
    for kind, units in elsewhere.items():
        listed = ", ".join(f"{unit} {count}" for unit, count in units.most_common())
        print(f"{kind}, elsewhere, by the unit they feed: {listed}")
    inert = collections.Counter()
    for name, master in components.items():
        if is_inert(master):
            inert[re.match(r"[A-Z]+", master).group(0)] += 1
    print("left out: " + ", ".join(f"{count} {kind.lower()}" for kind, count in sorted(inert.items())))


def main():
    parser = argparse.ArgumentParser(description="Count the top's cells by unit.")
    parser.add_argument("--netlist", required=True, help="flat synthesized netlist of the top")
    parser.add_argument("--def", dest="def_path", help="final DEF of the top, for what the layout adds")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells, SRAMs and tile")
    arguments = parser.parse_args()
    try:
        say(f"reading {len(arguments.lef)} LEF files")
        directions = read_directions(arguments.lef)
        say(f"reading {arguments.netlist}")
        instances = read_netlist(arguments.netlist, directions)
        say(f"{len(instances)} instances read")
        final, rules = attribute(instances)
        say(f"{rules['named']} cells named by their unit")
        say(f"{rules['by the registers it feeds']} unnamed cells counted with the unit whose registers they feed")
        say(f"{rules['by the registers that feed it']} unnamed cells counted with the unit whose registers feed them")
        say(f"{rules[SHARED]} unnamed cells feed and are fed by several units")
        print_synthesis(instances, final)
        if arguments.def_path:
            print_layout(arguments.def_path, directions, instances, final)
    except (CountError, OSError) as error:
        print(f"count-top-cells: FAIL {error}", file=sys.stderr)
        return 1
    say("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
