#!/usr/bin/env python3
"""Status register and counter 2 tests."""

import random
import sys
import unittest

import engine
import registers
from test_fp32 import run

ECO_LEVEL = "coulee_vtx_compact_eco"
OLDER_LEVELS = ("coulee_vtx", "coulee_vtx_1100", "coulee_vtx_compact")


def event_beats(tracks, partial=0):
    beats = []
    for k in range(tracks):
        beats += engine.track_beats([k] * 12, last=(partial == 0 and k == tracks - 1))
    for k in range(partial):
        beats.append((k == partial - 1, [0, 0, 0, 0]))
    return beats


def random_stream(rng):
    beats = []
    for _ in range(rng.randint(1, 4)):
        if rng.random() < 0.6:
            beats += event_beats(rng.randint(250, 262), rng.choice((0, 0, 1, 2)))
        else:
            tracks = rng.randint(0, 5)
            beats += event_beats(tracks, 1 if tracks == 0 else rng.choice((0, 1)))
    return beats


def single_drop(pulse_cycle, write_cycle, cycles=12):
    pulses = [cycle == pulse_cycle for cycle in range(cycles)]
    clears = [cycle == write_cycle for cycle in range(cycles)]
    return registers.drop_trace(pulses, clears)


class Status(unittest.TestCase):

    def test_word(self):
        self.assertEqual(registers.status_word(True, False, True), 0x00000005)
        self.assertEqual(registers.status_word(False, True, False, events=64, dropped=True),
                         0x0000400A)

    def test_reset_value_by_level(self):
        self.assertEqual(registers.status_after_reset(False, ECO_LEVEL), 0x00000004)
        self.assertEqual(registers.status_after_reset(True, ECO_LEVEL), 0x00000005)
        for level in OLDER_LEVELS:
            self.assertEqual(registers.status_after_reset(False, level), 0x00000005)
            self.assertEqual(registers.status_after_reset(True, level), 0x00000005)

    def test_idle_waits_for_the_output_stage(self):
        for waiting in (1, 2, 3):
            self.assertFalse(registers.idle(False, True, waiting, ECO_LEVEL))
            self.assertTrue(registers.idle(False, True, waiting, "coulee_vtx_compact"))
        self.assertTrue(registers.idle(False, True, 0, ECO_LEVEL))
        for level in (ECO_LEVEL,) + OLDER_LEVELS:
            self.assertFalse(registers.idle(True, True, 0, level))
            self.assertFalse(registers.idle(False, False, 0, level))

    def test_cut_write(self):
        self.assertTrue(registers.cut_write_error(registers.idle(False, True, 1, ECO_LEVEL)))
        self.assertFalse(registers.cut_write_error(registers.idle(False, True, 0, ECO_LEVEL)))
        self.assertTrue(registers.cut_write_error(True, strobes=0x7))


class DroppedFromStream(unittest.TestCase):

    def test_positions_agree_with_the_engine(self):
        rng = random.Random(41)
        for _ in range(30):
            beats = random_stream(rng)
            expected = sum(dropped for _, dropped, _, _ in engine.split_events(beats))
            self.assertEqual(len(registers.dropped_track_ends(beats)), expected)

    def test_overflow_event(self):
        beats = event_beats(258)
        self.assertEqual(registers.drop_readings(beats), [(2, True)])
        self.assertEqual(registers.drop_readings(event_beats(256, 2)), [(0, False)])

    def test_clears(self):
        beats = event_beats(258) + event_beats(3) + event_beats(257)
        first_end = 258 * 3
        readings = registers.drop_readings(beats, [first_end, first_end + 9])
        self.assertEqual(readings, [(2, True), (0, False), (1, True)])
        readings = registers.drop_readings(beats, [0, first_end - 1, len(beats)])
        self.assertEqual(readings, [(0, False), (1, True), (2, True), (0, False)])

    def test_flag_follows_counter(self):
        rng = random.Random(42)
        for _ in range(30):
            beats = random_stream(rng)
            clears = sorted(rng.sample(range(len(beats) + 1), rng.randint(0, 3)))
            readings = registers.drop_readings(beats, clears)
            self.assertEqual(len(readings), len(clears) + 1)
            registers.check_dropped(readings)

    def test_clear_past_the_stream_fails(self):
        with self.assertRaises(ValueError):
            registers.drop_readings(event_beats(1), [4])


class DroppedCycles(unittest.TestCase):

    def test_seen_from_the_second_cycle(self):
        trace = single_drop(3, None)
        self.assertEqual(trace[4], (0, False))
        self.assertEqual(trace[5], (1, True))
        self.assertEqual(trace[-1], (1, True))

    def test_clear_in_the_cycle_of_the_pulse(self):
        trace = single_drop(5, 5)
        self.assertEqual(trace[4:], [(0, False)] * 8)

    def test_clear_in_the_cycle_of_the_increment(self):
        trace = single_drop(5, 6)
        self.assertEqual(trace[5:10], [(0, False), (0, False), (1, True), (0, False), (0, False)])
        self.assertEqual(trace[-1], (0, False))

    def test_pulse_after_the_write(self):
        trace = single_drop(6, 5)
        self.assertEqual(trace[-1], (1, True))

    def test_clear_over_a_held_count(self):
        pulses = [1, 1, 0, 0, 0, 0, 0, 0]
        clears = [0, 0, 0, 0, 1, 0, 0, 0]
        trace = registers.drop_trace(pulses, clears)
        self.assertEqual(trace[4], (2, True))
        self.assertEqual(trace[6], (0, False))

    def test_flag_follows_counter(self):
        rng = random.Random(43)
        for _ in range(200):
            cycles = 40
            pulses = [rng.random() < 0.3 for _ in range(cycles)]
            clears = [rng.random() < 0.1 for _ in range(cycles)]
            registers.check_dropped(registers.drop_trace(pulses, clears))

    def test_wrap_leaves_the_flag_set(self):
        start = registers.COUNTER_MODULUS - 1
        trace = registers.drop_trace([1, 0, 0], [0, 0, 0], count=start, flag=True)
        self.assertEqual(trace[-1], (0, True))
        with self.assertRaises(AssertionError):
            registers.check_dropped(trace)

    def test_check_fails_on_a_bad_reading(self):
        with self.assertRaises(AssertionError):
            registers.check_dropped([(0, False), (3, False)])
        with self.assertRaises(AssertionError):
            registers.check_dropped([(0, True)])


if __name__ == "__main__":
    sys.exit(run([sys.modules[__name__]]))
