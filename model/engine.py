"""Engine model from track beats to output records.

A beat is (tlast, [w0, w1, w2, w3]) with w0 in data bits 31:0. A vertex
record holds (x, y, z, chi2, tag), an end-of-event record the four data words
of its beat.
"""

from collections import namedtuple

import fp32

MAX_TRACKS = 256
REC_VERTEX = 1
REC_END_OF_EVENT = 2

Record = namedtuple("Record", "kind words")
EventSummary = namedtuple("EventSummary", "number tracks passing pairs vertices dropped overflow malformed")


def end_of_event_words(number, pairs, vertices, stored, dropped, overflow, malformed):
    flags = int(overflow) | (int(malformed) << 1)
    return [
        ((pairs & 0xFFFF) << 16) | (number & 0xFFFF),
        ((stored & 0xFFFF) << 16) | (vertices & 0xFFFF),
        (flags << 16) | min(dropped, 0xFFFF),
        REC_END_OF_EVENT << 28,
    ]


def split_events(beats):
    """Group beats into events: (tracks, dropped, overflow, malformed)."""
    events = []
    tracks = []
    partial = []
    dropped = 0
    malformed = False
    for tlast, words in beats:
        partial.append(list(words))
        if len(partial) == 3:
            if len(tracks) < MAX_TRACKS:
                tracks.append(partial[0] + partial[1] + partial[2])
            else:
                dropped += 1
            partial = []
        if tlast:
            if partial:
                malformed = True
            events.append((tracks, dropped, dropped > 0, malformed))
            tracks = []
            partial = []
            dropped = 0
            malformed = False
    if partial or tracks:
        raise ValueError("stream ends inside an event")
    return events


def run(beats, ip_chi2_cut, vtx_chi2_cut, min_r2_cut, fit, first_event=0):
    """Expected records (without the reset record) and a summary per event.

    fit(track_a, track_b, vtx_chi2_cut, min_r2_cut) returns an object with
    x, y, z, chi2 and passed.
    """
    records = []
    summaries = []
    for offset, (tracks, dropped, overflow, malformed) in enumerate(split_events(beats)):
        number = (first_event + offset) & 0xFFFF
        passing = [i for i, t in enumerate(tracks) if fp32.cmple(ip_chi2_cut, t[11])]
        pairs = 0
        vertices = []
        for n, i in enumerate(passing):
            for j in passing[n + 1:]:
                pairs += 1
                result = fit(tracks[i], tracks[j], vtx_chi2_cut, min_r2_cut)
                if result.passed:
                    tag = (number << 16) | (i << 8) | j
                    vertices.append(Record(REC_VERTEX, [result.x, result.y, result.z, result.chi2, tag]))
        records += sorted(vertices, key=lambda r: r.words[4])
        records.append(Record(REC_END_OF_EVENT, end_of_event_words(
            number, pairs, len(vertices), len(tracks), dropped, overflow, malformed)))
        summaries.append(EventSummary(number, len(tracks), len(passing), pairs, len(vertices),
                                      dropped, overflow, malformed))
    return records, summaries


def track_beats(words, last=False):
    """Three beats of a 12-word track; TLAST on the third when last."""
    return [(last and k == 2, list(words[4 * k:4 * k + 4])) for k in range(3)]


# Counter 8, from release 1.1
STALL_COUNT_DELAY = 4


def stall_cycles(trace, at=None):
    """Counter 8 from a trace of (tvalid, tready) pairs, one a core cycle from 0.

    A stall cycle is in the count from the fourth cycle after it, so with at the
    result is the count that a read in that cycle returns.
    """
    if at is not None:
        trace = trace[:max(0, at - STALL_COUNT_DELAY + 1)]
    return sum(1 for valid, ready in trace if valid and not ready) % (1 << 64)
