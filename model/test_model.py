#!/usr/bin/env python3
"""Fit program, schedule, engine and generated file tests."""

import filecmp
import os
import random
import subprocess
import sys
import tempfile
import unittest

import engine
import fit
import fp32
import schedule
import tracks
from test_fp32 import run

F = fp32.from_float
CUT_CHI2 = F(9.0)
CUT_R2 = F(1.0)
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
PROGRAMS = {n: schedule.build(n) for n in (1, 2, 3)}
OPS = fit.build_dataflow()


def register_reads(word):
    f = schedule.decode(word)
    kind = f["op"]
    if kind == fit.FMA or (kind == fit.OUT and f["dst"] == 0):
        fields = (f["a"], f["b"], f["c"])
    elif kind in (fit.RCP,) or (kind == fit.OUT and f["dst"] == 1):
        fields = (f["a"],)
    elif kind == fit.CMPLE:
        fields = (f["a"], f["b"])
    else:
        fields = ()
    return [x for x in fields if x < 64]


def check_words(words, contexts):
    """Timing rules of a microcode program, read from its words alone."""
    latency = schedule.own_latency(contexts)
    kinds = [schedule.decode(w)["op"] for w in words]
    if kinds.count(fit.END) != 1 or kinds[-1] != fit.END:
        raise AssertionError("program must end with its only END")
    if len(words) > schedule.ROM_WORDS:
        raise AssertionError("program longer than the ROM")
    last_write = {}
    last_output = -latency
    for slot, word in enumerate(words):
        for reg in register_reads(word):
            if reg not in last_write:
                raise AssertionError("slot %d reads r%d before any write" % (slot, reg))
            if slot - last_write[reg] < latency:
                raise AssertionError("slot %d reads r%d %d slots after its write"
                                     % (slot, reg, slot - last_write[reg]))
        kind = kinds[slot]
        if kind in (fit.FMA, fit.RCP):
            last_write[schedule.decode(word)["dst"]] = slot
        if kind in (fit.CMPLE, fit.OUT):
            last_output = slot
        if kind == fit.END:
            if slot - last_output < latency:
                raise AssertionError("END %d slots after the last OUT or CMPLE" % (slot - last_output))
            if last_write and slot - max(last_write.values()) < latency:
                raise AssertionError("END with a write in flight")


def check_fit(result, expected):
    if result != expected:
        raise AssertionError("%s != %s" % (result, expected))


class FitProgram(unittest.TestCase):

    def test_size(self):
        kinds = [op.kind for op in OPS]
        self.assertEqual(kinds.count(fit.CMPLE), 2)
        self.assertEqual(kinds.count(fit.OUT), 2)
        self.assertEqual(kinds[-1], fit.END)
        chain = fit.critical_path(OPS)
        print("\n    %d operations, dependent chain %d" % (len(OPS), len(chain)), end=" ")
        self.assertLess(len(OPS), 480)
        self.assertLess(len(chain), 120)

    def test_vertex_pairs_against_double(self):
        rng = random.Random(11)
        worst = [0.0] * 4
        for _ in range(150):
            event = tracks.Event(rng)
            vertex = event.displaced_vertex()
            a, b = event.track(vertex), event.track(vertex)
            got = fit.execute(OPS, a, b, CUT_CHI2, CUT_R2)
            reference = tracks.reference_fit(a, b)
            values = [fp32.to_float(w) for w in (got.x, got.y, got.z, got.chi2)]
            for k in range(3):
                worst[k] = max(worst[k], abs(values[k] - reference[k]))
            worst[3] = max(worst[3], abs(values[3] - reference[3]) / (1.0 + reference[3]))
        print("\n    worst |dx| %.2g |dy| %.2g |dz| %.2g mm, chi2 %.2g"
              % tuple(worst), end=" ")
        self.assertLess(worst[0], 0.01)
        self.assertLess(worst[1], 0.01)
        self.assertLess(worst[2], 0.05)
        self.assertLess(worst[3], 0.1)

    def test_unrelated_pairs_fail(self):
        rng = random.Random(12)
        passed = 0
        for _ in range(100):
            event = tracks.Event(rng)
            a = event.track(event.displaced_vertex())
            b = event.track(event.displaced_vertex())
            passed += fit.execute(OPS, a, b, CUT_CHI2, CUT_R2).passed
        self.assertLess(passed, 10)

    def test_degenerate_pairs_fail(self):
        rng = random.Random(13)
        event = tracks.Event(rng)
        a = event.track(event.displaced_vertex())
        for b in (list(a), a[:5] + [0] * 6 + a[11:]):
            result = fit.execute(OPS, a, b, CUT_CHI2, CUT_R2)
            self.assertFalse(result.passed)
            self.assertFalse(fp32.is_finite(result.z) and fp32.is_finite(result.chi2))

    def test_cut_operands(self):
        rng = random.Random(14)
        event = tracks.Event(rng)
        vertex = (3.0, 0.0, event.zpv + 10.0)
        a, b = event.track(vertex), event.track(vertex)
        self.assertTrue(fit.execute(OPS, a, b, fp32.PINF, F(4.0)).passed)
        self.assertFalse(fit.execute(OPS, a, b, fp32.PINF, F(16.0)).passed)
        self.assertFalse(fit.execute(OPS, a, b, F(-1.0), 0).passed)
        self.assertFalse(fit.execute(OPS, a, b, fp32.QNAN, 0).passed)


class Schedules(unittest.TestCase):

    def test_timing_rules(self):
        for n, program in PROGRAMS.items():
            check_words(program.words, n)
            print("\n    FIT_CONTEXTS %d: %d slots, %d registers" % (n, program.length,
                                                                  program.peak_registers), end=" ")

    def test_limits_of_the_package(self):
        chosen = schedule.package_parameter("FIT_CONTEXTS")
        limit = schedule.latency_limit(schedule.package_parameter("EVENT_SLOTS"))
        for n in sorted({2, chosen}):
            program = PROGRAMS[n]
            self.assertLessEqual(program.cycles_per_pair(), schedule.LIMIT_CYCLES_PER_PAIR)
        self.assertLessEqual(PROGRAMS[chosen].fit_latency(), limit)

    def test_limits_fail_when_exceeded(self):
        self.assertEqual(schedule.limit_problems(PROGRAMS[2], 600, 1100), [])
        self.assertEqual(len(schedule.limit_problems(PROGRAMS[2], 400, 800)), 2)
        self.assertEqual(len(schedule.limit_problems(PROGRAMS[1], 600, 2300)), 1)
        self.assertEqual(len(schedule.limit_problems(PROGRAMS[3], 600, 1100)), 1)

    def test_scheduled_equals_dataflow(self):
        failures = schedule.check_equivalence(PROGRAMS, 150, seed=21)
        self.assertEqual(failures, 0)

    def test_special_pairs_equal(self):
        rng = random.Random(22)
        event = tracks.Event(rng)
        a = event.track(event.displaced_vertex())
        cases = [(a, list(a)), ([0] * 12, [0] * 12), ([fp32.QNAN] * 12, a),
                 ([F(1e30)] * 12, [F(-1e30)] * 12), (a[:5] + [0] * 6 + a[11:], a)]
        for track_a, track_b in cases:
            expected = fit.execute(OPS, track_a, track_b, CUT_CHI2, CUT_R2)
            for n, program in PROGRAMS.items():
                check_fit(schedule.run_words(program.words, n, track_a, track_b, CUT_CHI2, CUT_R2,
                                             [rng.getrandbits(32) for _ in range(64)]), expected)


class ScheduleChecksCatchErrors(unittest.TestCase):

    def test_two_context_program_too_fast_for_one(self):
        with self.assertRaises(AssertionError):
            check_words(PROGRAMS[2].words, 1)

    def test_moved_consumer(self):
        words = list(PROGRAMS[2].words)
        latency = schedule.own_latency(2)
        # move the first read that sits exactly at the latency one slot earlier, over a NOP or not
        writes = {}
        for slot, word in enumerate(words):
            reads = register_reads(word)
            if any(slot - writes.get(r, -99) == latency for r in reads):
                words[slot - 1], words[slot] = words[slot], words[slot - 1]
                break
            f = schedule.decode(word)
            if f["op"] in (fit.FMA, fit.RCP):
                writes[f["dst"]] = slot
        with self.assertRaises(AssertionError):
            check_words(words, 2)

    def test_wrong_timing_changes_results(self):
        rng = random.Random(23)
        event = tracks.Event(rng)
        vertex = event.displaced_vertex()
        a, b = event.track(vertex), event.track(vertex)
        expected = fit.execute(OPS, a, b, CUT_CHI2, CUT_R2)
        stale = [rng.getrandbits(32) for _ in range(64)]
        with self.assertRaises(AssertionError):
            check_fit(schedule.run_words(PROGRAMS[3].words, 1, a, b, CUT_CHI2, CUT_R2, stale), expected)

    def test_corrupted_word_changes_results(self):
        rng = random.Random(24)
        event = tracks.Event(rng)
        vertex = event.displaced_vertex()
        a, b = event.track(vertex), event.track(vertex)
        expected = fit.execute(OPS, a, b, CUT_CHI2, CUT_R2)
        words = list(PROGRAMS[2].words)
        index = next(i for i, w in enumerate(words) if schedule.decode(w)["op"] == fit.FMA)
        words[index] ^= 1 << 28
        with self.assertRaises(AssertionError):
            check_fit(schedule.run_words(words, 2, a, b, CUT_CHI2, CUT_R2), expected)


class Stub:
    """Fit stand-in: a pair passes when both x words are equal."""

    def __call__(self, a, b, vtx_chi2_cut, min_r2_cut):
        return fit.FitResult(a[0], b[0], a[1], b[1], a[0] == b[0])


def stub_track(x, ipchi2, marker=0):
    return [x, marker, 0, 0, 0, 0, 0, 0, 0, 0, 0, ipchi2]


def check_records(records, expected):
    if [(r.kind, r.words) for r in records] != expected:
        raise AssertionError("records differ:\n%s\n%s" % (records, expected))


class Engine(unittest.TestCase):

    def beats(self, events):
        result = []
        for track_list, tail in events:
            for k, t in enumerate(track_list):
                result += engine.track_beats(t, last=(tail == 0 and k == len(track_list) - 1))
            for k in range(tail):
                result.append((k == tail - 1, [7, 7, 7, 7]))
        return result

    def test_pairs_tags_and_end_of_event(self):
        one = F(1.0)
        events = [([stub_track(5, F(20.0), 1), stub_track(5, F(3.0), 2), stub_track(5, F(9.0), 3),
                    stub_track(6, F(10.0), 4)], 0)]
        records, summaries = engine.run(self.beats(events), F(9.0), one, one, Stub())
        expected = [
            (1, [5, 5, 1, 3, (0 << 16) | (0 << 8) | 2]),
            (2, [(3 << 16) | 0, (4 << 16) | 1, 0, 0x20000000]),
        ]
        check_records(records, expected)
        self.assertEqual(summaries[0].passing, 3)

    def test_malformed_and_empty_events(self):
        events = [([stub_track(1, 0)], 1), ([stub_track(1, 0), stub_track(1, 0)], 2), ([], 1)]
        records, _ = engine.run(self.beats(events), 0, 0, 0, Stub(), first_event=0xFFFF)
        expected = [
            (2, [0xFFFF, (1 << 16) | 0, 2 << 16, 0x20000000]),
            (1, [1, 1, 0, 0, (0 << 16) | 1]),
            (2, [(1 << 16) | 0, (2 << 16) | 1, 2 << 16, 0x20000000]),
            (2, [(0 << 16) | 1, 0, 2 << 16, 0x20000000]),
        ]
        check_records(records, expected)

    def test_overflow(self):
        many = [stub_track(k, 0) for k in range(258)]
        many[257] = stub_track(3, 0)
        records, summaries = engine.run(self.beats([(many, 0)]), F(1.0), 0, 0, Stub())
        self.assertEqual(records, [engine.Record(2, [0, 256 << 16, (1 << 16) | 2, 0x20000000])])
        many = [stub_track(0, F(2.0)) for _ in range(300)]
        records, summaries = engine.run(self.beats([(many, 0)]), F(1.0), 0, 0, Stub())
        self.assertEqual(summaries[0].pairs, 256 * 255 // 2)
        self.assertEqual(records[-1].words[0], (32640 << 16) | 0)
        self.assertEqual(records[-1].words[2], (1 << 16) | 44)

    def test_ip_cut_compare(self):
        tracks_in = [stub_track(0, fp32.QNAN), stub_track(0, 0x80000000), stub_track(0, 0),
                     stub_track(0, fp32.PINF)]
        _, summaries = engine.run(self.beats([(tracks_in, 0)]), 0, 0, 0, Stub())
        self.assertEqual(summaries[0].passing, 3)
        _, summaries = engine.run(self.beats([(tracks_in, 0)]), fp32.QNAN, 0, 0, Stub())
        self.assertEqual(summaries[0].passing, 0)

    def test_check_records_fails(self):
        events = [([stub_track(1, 0), stub_track(1, 0)], 0)]
        records, _ = engine.run(self.beats(events), 0, 0, 0, Stub())
        with self.assertRaises(AssertionError):
            check_records(records, [(2, [1 << 16, 2 << 16, 0, 0x20000000])])


# Counter 8, from release 1.1
class StallCounter(unittest.TestCase):

    TRACE = [(0, 0), (1, 0), (1, 0), (1, 1), (0, 1), (1, 0), (0, 0), (1, 1)]

    def test_offered_and_refused_cycles(self):
        self.assertEqual(engine.stall_cycles(self.TRACE), 3)
        self.assertEqual(engine.stall_cycles([]), 0)
        self.assertEqual(engine.stall_cycles([(0, 0)] * 5 + [(1, 1)] * 5), 0)

    def test_count_from_the_fourth_cycle(self):
        counts = [engine.stall_cycles(self.TRACE, at=n) for n in range(12)]
        self.assertEqual(counts, [0, 0, 0, 0, 0, 1, 2, 2, 2, 3, 3, 3])

    def test_taken_beats_give_another_count(self):
        taken = sum(1 for valid, ready in self.TRACE if valid and ready)
        self.assertNotEqual(engine.stall_cycles(self.TRACE), taken)


class GeneratedFiles(unittest.TestCase):
    """The committed ROM, table and cases are what the generators write now."""

    def regenerate(self, args):
        subprocess.run([sys.executable] + args, check=True, stdout=subprocess.DEVNULL)

    def test_rom_and_table(self):
        with tempfile.TemporaryDirectory() as folder:
            rom = os.path.join(folder, "vtx_ucode_rom.sv")
            table = os.path.join(folder, "vtx_rcp_table.sv")
            self.regenerate([os.path.join(HERE, "schedule.py"), "--emit", "--rom", rom])
            self.regenerate([os.path.join(HERE, "gen_rcp_table.py"), table])
            for path in (rom, table):
                committed = os.path.join(ROOT, "rtl", "tile", os.path.basename(path))
                self.assertTrue(filecmp.cmp(path, committed, shallow=False), committed)

    def test_cases(self):
        committed = os.path.join(ROOT, "tests", "cases")
        with tempfile.TemporaryDirectory() as folder:
            self.regenerate([os.path.join(HERE, "gen_cases.py"), "--out", folder])
            names = sorted(n for n in os.listdir(folder) if n.endswith(".hex"))
            self.assertGreater(len(names), 10)
            for name in names:
                self.assertTrue(filecmp.cmp(os.path.join(folder, name), os.path.join(committed, name),
                                            shallow=False), name)
            print("\n    %d case files match" % len(names), end=" ")


if __name__ == "__main__":
    sys.exit(run([sys.modules[__name__]]))
