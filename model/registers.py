"""Status register and counter 2."""

import engine

COUNTER_MODULUS = 1 << 64

IDLE = 1 << 0
ACCEPTING = 1 << 1
RESYNC = 1 << 2
DROPPED = 1 << 3

# Top levels with status.dropped and the idle that waits for the output stage
OUTPUT_RULE_LEVELS = ("coulee_vtx_compact_eco",)


def output_rule(level):
    return level in OUTPUT_RULE_LEVELS


def status_word(idle, accepting, resync, events=0, dropped=False):
    word = (IDLE if idle else 0) | (ACCEPTING if accepting else 0) | (RESYNC if resync else 0)
    word |= DROPPED if dropped else 0
    return word | (events & 0x7F) << 8


def idle(accepting, core_empty, beats_waiting, level):
    """status.idle of a level.

    core_empty: no event partly received, and the banks, event table, tiles and
    output queue empty. beats_waiting: beats in the output buffer and the port
    register, the reset record among them.
    """
    if accepting or not core_empty:
        return False
    return beats_waiting == 0 or not output_rule(level)


def status_after_reset(record_taken, level):
    """status read after a core reset with the engine still disabled."""
    waiting = 0 if record_taken else 1
    return status_word(idle(False, True, waiting, level), False, True)


def cut_write_error(idle_now, strobes=0xF):
    return strobes != 0xF or not idle_now


def dropped_track_ends(beats):
    """Positions of the beats that complete a track beyond 256, in a stream without resync."""
    ends = []
    stored = 0
    partial = 0
    for position, (tlast, _) in enumerate(beats):
        partial += 1
        if partial == 3:
            if stored < engine.MAX_TRACKS:
                stored += 1
            else:
                ends.append(position)
            partial = 0
        if tlast:
            stored = 0
            partial = 0
    return ends


def drop_readings(beats, clears=()):
    """Counter 2 and status.dropped, read before each clear and after the stream.

    A clear at n is carried out once the first n beats have been counted and
    before the next one is taken, so it meets no count.
    """
    ends = set(dropped_track_ends(beats))
    pending = sorted(clears)
    readings = []
    count = 0
    flag = False
    for position in range(len(beats) + 1):
        while pending and pending[0] == position:
            readings.append((count, flag))
            count = 0
            flag = False
            pending.pop(0)
        if position in ends:
            count = (count + 1) % COUNTER_MODULUS
            flag = True
    if pending:
        raise ValueError("clear after the end of the stream: %d" % pending[0])
    readings.append((count, flag))
    return readings


def drop_trace(pulses, clears, count=0, flag=False):
    """Counter 2 and status.dropped that a read carried out in each core cycle returns.

    pulses[t] is the count pulse of counter 2 in cycle t, clears[t] a clear write
    carried out (or the core reset) in cycle t. Both are registered once, and
    the registered clear wins over the registered increment.
    """
    trace = []
    increment = False
    clear = False
    for pulse, write in zip(pulses, clears):
        trace.append((count, flag))
        if clear:
            count = 0
            flag = False
        elif increment:
            count = (count + 1) % COUNTER_MODULUS
            flag = True
        increment = bool(pulse)
        clear = bool(write)
    return trace


def check_dropped(readings):
    """Raise unless status.dropped equals counter 2 != 0 in every reading."""
    for index, (count, flag) in enumerate(readings):
        if flag != (count != 0):
            raise AssertionError("reading %d: counter 2 %d, dropped %d" % (index, count, flag))
