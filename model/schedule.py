#!/usr/bin/env python3
"""Fit program scheduler and microcode ROM generator.

For a program of L slots (END in slot L - 1) the fit latency is L *
FIT_CONTEXTS cycles, from pc 0 of one pair to pc 0 of the next in the same
context without stalls. The tile runs FIT_CONTEXTS fits side by side, so a
pair takes fit latency / FIT_CONTEXTS = L cycles.
"""

import argparse
import os
import random
import re
import sys

import fit
import fp32

REGISTERS = 32
ROM_WORDS = 1024
WRITE_CYCLES = 7
LIMIT_CYCLES_PER_PAIR = 600
ENGINE_CYCLES_PER_PAIR = 75
FEED_AND_OUTPUT_CYCLES = 100
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
ROM_PATH = os.path.join(ROOT, "rtl", "tile", "vtx_ucode_rom.sv")
PACKAGE_PATH = os.path.join(ROOT, "rtl", "vtx_pkg.sv")


def own_latency(contexts):
    return -(-WRITE_CYCLES // contexts)


def package_contexts(path=PACKAGE_PATH):
    with open(path) as handle:
        match = re.search(r"parameter\s+int\s+FIT_CONTEXTS\s*=\s*(\d+)\s*;", handle.read())
    if not match:
        raise RuntimeError("FIT_CONTEXTS not found in %s" % path)
    return int(match.group(1))


def dependences(ops):
    """Producer indices of every operation; END waits for every OUT and CMPLE."""
    producer = {}
    outputs = []
    preds = []
    for i, op in enumerate(ops):
        if op.kind == fit.END:
            preds.append(list(outputs))
        else:
            preds.append(sorted({producer[s] for s in fit.sources(op)}))
        if op.kind in (fit.FMA, fit.RCP):
            producer[op.dst] = i
        if op.kind in (fit.CMPLE, fit.OUT):
            outputs.append(i)
    return preds


class Program:
    """A scheduled, register-allocated fit program for one FIT_CONTEXTS."""

    def __init__(self, ops, contexts):
        self.ops = ops
        self.contexts = contexts
        self.latency = own_latency(contexts)
        self.preds = dependences(ops)
        self.list_schedule()
        self.allocate()
        self.encode()

    def list_schedule(self):
        ops = self.ops
        count = len(ops)
        succs = [[] for _ in ops]
        for i, preds in enumerate(self.preds):
            for p in preds:
                succs[p].append(i)

        # height: longest chain of dependent steps to END
        height = [0] * count
        for i in reversed(range(count)):
            height[i] = max((height[s] + 1 for s in succs[i]), default=0)
        self.height = height

        # issue the ready operation of greatest height in each slot
        issue = [None] * count
        waiting = [len(p) for p in self.preds]
        earliest = [0] * count
        ready = [i for i in range(count) if waiting[i] == 0]
        slots = []
        slot = 0
        while len(slots) == 0 or slots[-1] is None or ops[slots[-1]].kind != fit.END:
            candidates = [i for i in ready if earliest[i] <= slot]
            if candidates:
                pick = max(candidates, key=lambda i: (height[i], -i))
                ready.remove(pick)
                issue[pick] = slot
                slots.append(pick)
                for s in succs[pick]:
                    earliest[s] = max(earliest[s], slot + self.latency)
                    waiting[s] -= 1
                    if waiting[s] == 0:
                        ready.append(s)
            else:
                slots.append(None)
            slot += 1
        self.issue = issue
        self.slots = slots
        self.length = len(slots)
        self.chain = fit.critical_path(ops)

    def allocate(self):
        """Registers for values; a register is reused only after its last reader issued."""
        last_read = {}
        for i, op in enumerate(self.ops):
            for s in fit.sources(op):
                last_read[s] = max(last_read.get(s, -1), self.issue[i])
        free_after = [-1] * REGISTERS
        register = {}
        peak = 0
        for slot, i in enumerate(self.slots):
            if i is None:
                continue
            op = self.ops[i]
            if op.kind not in (fit.FMA, fit.RCP):
                continue
            choice = next((r for r in range(REGISTERS) if free_after[r] < slot), None)
            if choice is None:
                raise RuntimeError("out of registers at slot %d" % slot)
            register[op.dst] = choice
            free_after[choice] = last_read[op.dst]
            peak = max(peak, sum(1 for r in range(REGISTERS) if free_after[r] >= slot))
        self.register = register
        self.peak_registers = peak

    def operand(self, src):
        if src is None:
            return fit.ZERO
        if isinstance(src, str):
            return self.register[src]
        return src

    def encode(self):
        words = []
        for i in self.slots:
            if i is None:
                words.append(0)
                continue
            op = self.ops[i]
            dst = 0
            if op.kind in (fit.FMA, fit.RCP):
                dst = self.register[op.dst]
            elif op.kind == fit.OUT:
                dst = op.dst
            word = (op.kind << 29) | (int(op.neg_prod) << 28) | (int(op.neg_addend) << 27)
            word |= dst << 21
            word |= self.operand(op.a) << 14
            word |= self.operand(op.b) << 7
            word |= self.operand(op.c)
            words.append(word)
        if len(words) > ROM_WORDS:
            raise RuntimeError("program of %d words exceeds the ROM" % len(words))
        self.words = words

    def fit_latency(self):
        return self.length * self.contexts

    def cycles_per_pair(self):
        return self.fit_latency() / self.contexts


def decode(word):
    return {
        "op": (word >> 29) & 7,
        "neg_prod": (word >> 28) & 1,
        "neg_addend": (word >> 27) & 1,
        "dst": (word >> 21) & 0x3F,
        "a": (word >> 14) & 0x7F,
        "b": (word >> 7) & 0x7F,
        "c": word & 0x7F,
    }


def operand_name(address):
    if address < 64:
        return "r%d" % address
    if address < 88:
        track = "a" if address < 76 else "b"
        return "%s%d" % (track, (address - 64) % 12)
    names = {88: "0.0", 89: "1.0", 90: "2.0", 91: "0.5", 92: "chi2_cut", 93: "r2_cut"}
    return names.get(address, "0.0")


def disassemble(word):
    f = decode(word)
    kind = f["op"]
    a, b, c = (operand_name(f[k]) for k in "abc")
    if kind == fit.NOP:
        return "nop"
    if kind == fit.FMA:
        prod = "%s%s*%s" % ("-" if f["neg_prod"] else "", a, b)
        return "r%d = %s %s %s" % (f["dst"], prod, "-" if f["neg_addend"] else "+", c)
    if kind == fit.RCP:
        return "r%d = rcp %s" % (f["dst"], a)
    if kind == fit.CMPLE:
        return "pass &= %s <= %s" % (a, b)
    if kind == fit.OUT:
        if f["dst"] == 0:
            return "out x, y, z = %s, %s, %s" % (a, b, c)
        return "out chi2 = %s" % a
    if kind == fit.END:
        return "end"
    return "?"


def run_words(words, contexts, track_a, track_b, vtx_chi2_cut, min_r2_cut, registers=None):
    """Execute microcode slot by slot for one context, with the write delay.

    A result issued in slot s lands before slot s + OWN_LATENCY reads, and
    not earlier; registers start with whatever the caller passes (stale data).
    """
    latency = own_latency(contexts)
    regs = list(registers) if registers is not None else [fp32.QNAN] * REGISTERS
    fixed = list(track_a) + list(track_b) + fit.constants(vtx_chi2_cut, min_r2_cut)
    pending = []
    passed = True
    result = {}

    def read(address):
        if address < 64:
            return regs[address]
        return fixed[address - 64]

    for slot, word in enumerate(words):
        landed = [w for w in pending if w[0] <= slot]
        pending = [w for w in pending if w[0] > slot]
        for _, reg, value in landed:
            regs[reg] = value
        f = decode(word)
        kind = f["op"]
        if kind == fit.FMA:
            value = fp32.fma(read(f["a"]), read(f["b"]), read(f["c"]), f["neg_prod"], f["neg_addend"])
            pending.append((slot + latency, f["dst"], value))
        elif kind == fit.RCP:
            pending.append((slot + latency, f["dst"], fp32.rcp_seed(read(f["a"]))))
        elif kind == fit.CMPLE:
            passed = passed and fp32.cmple(read(f["a"]), read(f["b"]))
        elif kind == fit.OUT:
            if f["dst"] == 0:
                result["x"], result["y"], result["z"] = read(f["a"]), read(f["b"]), read(f["c"])
            else:
                result["chi2"] = read(f["a"])
        elif kind == fit.END:
            if pending:
                raise RuntimeError("END with writes in flight")
            return fit.FitResult(result["x"], result["y"], result["z"], result["chi2"], passed)
    raise RuntimeError("program without END")


def build(contexts):
    return Program(fit.build_dataflow(), contexts)


def emit_rom(programs, path=ROM_PATH):
    lines = [
        "// Generated by model/schedule.py from the fit in model/fit.py. Do not edit.",
        "// COULEE-VTX fit microcode ROM",
        "",
        "module vtx_ucode_rom (",
        "  input  logic [9:0]      pc,",
        "  output vtx_pkg::ucode_t word",
        ");",
        "",
        "  generate",
        "    case (vtx_pkg::FIT_CONTEXTS)",
    ]
    for contexts in sorted(programs):
        program = programs[contexts]
        lines.append("      %d: begin : g_contexts_%d" % (contexts, contexts))
        lines.append("        always_comb begin")
        lines.append("          case (pc)")
        for pc, word in enumerate(program.words):
            if word == 0:
                continue
            lines.append("            10'd%d: word = 32'h%08x;  // %s" % (pc, word, disassemble(word)))
        lines.append("            default: word = 32'h00000000;")
        lines.append("          endcase")
        lines.append("        end")
        lines.append("      end")
    lines += [
        "      default: begin : g_contexts_none",
        "        assign word = 32'h00000000;",
        "      end",
        "    endcase",
        "  endgenerate",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def report(program):
    n = program.contexts
    chain = program.chain
    steps = len(chain) - 1
    print("FIT_CONTEXTS %d (OWN_LATENCY %d slots)" % (n, program.latency))
    print("  operations            %d" % len(program.ops))
    print("  critical path         %d operations, %d dependent steps, %d slots, %d cycles"
          % (len(chain), steps, steps * program.latency, steps * program.latency * n))
    print("  program length        %d slots (END in slot %d), %d issued, %d NOP"
          % (program.length, program.length - 1, sum(1 for s in program.slots if s is not None),
             sum(1 for s in program.slots if s is None)))
    print("  registers             %d of %d" % (program.peak_registers, REGISTERS))
    print("  fit latency           %d cycles (length * FIT_CONTEXTS)" % program.fit_latency())
    print("  cycles per pair       %.1f (fit latency / FIT_CONTEXTS)" % program.cycles_per_pair())


def package_parameter(name, path=PACKAGE_PATH):
    """An integer parameter of the RTL package."""
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if words[:3] == ["parameter", "int", name] and words[3] == "=":
                return int(words[4])
    raise SystemExit("no parameter %s in %s" % (name, path))


def latency_limit(event_slots):
    """Longest fit that the event table keeps at the engine's rate.

    Alternating events of one and two passing tracks hold two entries for
    each pair in flight, so the table holds event_slots / 2 pairs, and each
    entry lives for a fit plus the feed and output latency.
    """
    return event_slots // 2 * ENGINE_CYCLES_PER_PAIR - FEED_AND_OUTPUT_CYCLES


def limit_problems(program, cycles_per_pair, latency):
    problems = []
    if program.cycles_per_pair() > cycles_per_pair:
        problems.append("%.1f cycles per pair at FIT_CONTEXTS %d, limit %d"
                        % (program.cycles_per_pair(), program.contexts, cycles_per_pair))
    if program.fit_latency() > latency:
        problems.append("fit latency %d cycles at FIT_CONTEXTS %d, limit %d"
                        % (program.fit_latency(), program.contexts, latency))
    return problems


def print_path(program):
    print("critical path at FIT_CONTEXTS %d (operation: issue slot)" % program.contexts)
    names = []
    for i in program.chain:
        op = program.ops[i]
        label = op.dst if op.kind in (fit.FMA, fit.RCP) else fit.KIND_NAMES[op.kind]
        names.append("%s:%d" % (label, program.issue[i]))
    for k in range(0, len(names), 8):
        print("  " + " ".join(names[k:k + 8]))


def random_pair(rng):
    import tracks
    event = tracks.Event(rng)
    vertex = event.displaced_vertex()
    a = event.track(vertex)
    b = event.track(vertex if rng.random() < 0.7 else event.displaced_vertex())
    return a, b


def check_equivalence(programs, pairs, seed=7):
    """Scheduled microcode against the dataflow list on random pairs."""
    rng = random.Random(seed)
    ops = fit.build_dataflow()
    cut_chi2 = fp32.from_float(9.0)
    cut_r2 = fp32.from_float(0.5)
    failures = 0
    for k in range(pairs):
        a, b = random_pair(rng)
        expected = fit.execute(ops, a, b, cut_chi2, cut_r2)
        for contexts, program in sorted(programs.items()):
            stale = [rng.getrandbits(32) for _ in range(REGISTERS)]
            got = run_words(program.words, contexts, a, b, cut_chi2, cut_r2, stale)
            if got != expected:
                failures += 1
                print("  mismatch at pair %d, FIT_CONTEXTS %d: %s != %s" % (k, contexts, got, expected))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--emit", action="store_true", help="write the microcode ROM")
    parser.add_argument("--rom", default=ROM_PATH, help="ROM file (default rtl/tile/vtx_ucode_rom.sv)")
    parser.add_argument("--contexts", type=int, nargs="+", choices=(1, 2, 3), default=[1, 2, 3],
                        help="FIT_CONTEXTS values whose schedules go into the ROM and the comparison (default 1 2 3)")
    parser.add_argument("--package", default=PACKAGE_PATH,
                        help="package that gives the built FIT_CONTEXTS and EVENT_SLOTS (default rtl/vtx_pkg.sv)")
    parser.add_argument("--path", action="store_true", help="list the critical path")
    parser.add_argument("--check-pairs", type=int, default=0,
                        help="compare the scheduled programs with the dataflow on this many pairs")
    args = parser.parse_args()

    programs = {n: build(n) for n in (1, 2, 3)}
    selected = {n: programs[n] for n in args.contexts}
    for n in (1, 2, 3):
        report(programs[n])

    chosen = package_parameter("FIT_CONTEXTS", args.package)
    slots = package_parameter("EVENT_SLOTS", args.package)
    if chosen not in programs:
        raise SystemExit("FIT_CONTEXTS %d in %s has no schedule" % (chosen, args.package))
    if args.emit and chosen not in selected:
        raise SystemExit("the ROM would hold no schedule for FIT_CONTEXTS %d of %s" % (chosen, args.package))
    limit = latency_limit(slots)
    print("package: FIT_CONTEXTS %d, EVENT_SLOTS %d, fit latency limit %d cycles" % (chosen, slots, limit))
    problems = []
    for n in sorted({2, chosen}):
        found = limit_problems(programs[n], LIMIT_CYCLES_PER_PAIR, limit if n == chosen else 10 ** 9)
        if not found:
            print("FIT_CONTEXTS %d within limits: %.1f <= %d cycles per pair, %d cycles latency"
                  % (n, programs[n].cycles_per_pair(), LIMIT_CYCLES_PER_PAIR, programs[n].fit_latency()))
        problems += found
    for problem in problems:
        print("FAIL: " + problem)
    status = 1 if problems else 0
    if args.path:
        for n in (1, 2, 3):
            print_path(programs[n])

    if args.check_pairs:
        print("comparing scheduled programs with the dataflow on %d pairs" % args.check_pairs)
        failures = check_equivalence(selected, args.check_pairs)
        print("  %d mismatches" % failures)
        if failures:
            status = 1

    if args.emit:
        emit_rom(selected, args.rom)
        print("wrote %s" % args.rom)
    return status


if __name__ == "__main__":
    sys.exit(main())
