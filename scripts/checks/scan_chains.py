#!/usr/bin/env python3
# Scan chains of a stitched netlist

import argparse
import re

from check_result import fail
from verilog_netlist import Unreadable, read_modules

CHECK = "scan-shift"
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.known = {}

    def successors(self, module, net, inverted):
        """Chain elements reachable from a net through buffers and inverters."""
        found = []
        pending = [(net, inverted, 0)]
        seen = set()
        while pending:
            net, inverted, depth = pending.pop()
            if (net, inverted) in seen or depth > 64:
                continue
            seen.add((net, inverted))
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("port", net, inverted))
            for alias in module.aliases.get(net, []):
                pending.append((alias, inverted, depth + 1))
            for name, pin in module.loads.get(net, []):
                master, pins = module.instances[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif master in self.modules and re.fullmatch(r"scan_in\[\d+\]", pin):
                    found.append(("block", (name, pin), inverted))
                elif BUFFER.match(master) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], inverted, depth + 1))
                elif INVERTER.match(master) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], not inverted, depth + 1))
        return found

    def chain(self, module_name, index):
        """Length and inversion of chain index of a module, from scan_in to scan_out."""
        key = (module_name, index)
        if key in self.known:
            return self.known[key]
        module = self.modules[module_name]
        net = f"scan_in[{index}]"
        length = 0
        inverted = False
        visited = set()
        while True:
            steps = self.successors(module, net, inverted)
            if len(steps) != 1:
                names = ", ".join(str(step[1]) for step in steps[:4]) or "nothing"
                raise Unreadable(f"chain {index} of {module_name} after {length} flops at net {net} "
                                 f"reaches {len(steps)} scan inputs ({names})")
            kind, target, inverted = steps[0]
            if kind == "port":
                if target != f"scan_out[{index}]":
                    raise Unreadable(f"chain {index} of {module_name} ends at {target}")
                break
            if target in visited:
                raise Unreadable(f"chain {index} of {module_name} loops at {target}")
            visited.add(target)
            if kind == "flop":
                master, pins = module.instances[target]
                length += 1
                inverted = not inverted
                net = pins.get("QN")
                if net is None:
                    raise Unreadable(f"scan flop {target} of {module_name} has no QN net")
            else:
                name, pin = target
                master, pins = module.instances[name]
                inner = int(re.search(r"\d+", pin).group())
                inner_length, inner_inverted, _ = self.chain(master, inner)
                length += inner_length
                inverted ^= inner_inverted
                net = pins.get(f"scan_out[{inner}]")
                if net is None:
                    raise Unreadable(f"block {name} of {module_name} has no net on scan_out[{inner}]")
        self.known[key] = (length, inverted, visited)
        return self.known[key]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then its blocks' netlists")
    parser.add_argument("--plusargs", required=True, help="file of simulator plusargs to write")
    parser.add_argument("--out", help="figure file, written on a failure")
    args = parser.parse_args()

    # read the netlists
    try:
        modules = read_modules(args.netlist)
        if args.level not in modules:
            raise Unreadable(f"no module {args.level} in {args.netlist[0]}")
        tracer = Tracer(modules)

        # trace every chain
        lengths = []
        stitched = set()
        for index in range(args.chains):
            length, inverted, members = tracer.chain(args.level, index)
            lengths.append((length, inverted))
            stitched |= members
            print(f"{CHECK}: chain {index} of {args.level}: {length} flops, output "
                  f"{'inverted' if inverted else 'true'}")
    except (Unreadable, OSError) as error:
        fail(CHECK, args.level, str(error), args.out)

    # every scan flop of the level must sit on a chain
    top = modules[args.level]
    loose = [name for name, (master, _) in top.instances.items() if SCAN_FLOP.match(master) and name not in stitched]
    plain = [name for name, (master, _) in top.instances.items() if PLAIN_FLOP.match(master)]
    if plain:
        print(f"{CHECK}: {len(plain)} plain flops of {args.level} are not scan flops, for example {plain[0]}")
    if loose:
        fail(CHECK, args.level, f"{len(loose)} scan flops on no chain, for example {loose[0]}", args.out)

    # write the plusargs of the shift test
    with open(args.plusargs, "w") as handle:
        for index, (length, inverted) in enumerate(lengths):
            handle.write(f"+chain_length_{index}={length} +chain_inverted_{index}={int(inverted)}\n")
    print(f"{CHECK}: {args.chains} chains, {sum(length for length, _ in lengths)} flops in all")


if __name__ == "__main__":
    main()
