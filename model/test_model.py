#!/usr/bin/env python3
"""Self-checks of the reference model and of the committed cases."""

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases
import porthole_model as pm

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
failures = []


def check(name, condition, detail=""):
    print(f"{'pass' if condition else 'FAIL'}  {name}  {detail}")
    if not condition:
        failures.append(name)


def signs(word):
    return [1 if (word >> i) & 1 else -1 for i in range(16)]


def contiguous_tags(count, first=0):
    return [pm.Tag((first + n) & pm.INDEX_MASK, min(n, pm.HISTORY_LIMIT), n % 32)
            for n in range(count)]


def drive(tags, streams, settings):
    """Run the correlator on per-channel z lists; returns (S rows, events)."""
    correlator = pm.Correlator()
    rows = []
    events = []
    for n, tag in enumerate(tags):
        rot = [stream[n] for stream in streams]
        sums, found = correlator.frame(tag, rot, settings)
        rows.append(sums)
        events += found
    return rows, events


def test_tables():
    # no table entry may sit near a rounding tie
    margins = [abs(32767 * math.cos(2 * math.pi * e / 32) % 1 - 0.5) for e in range(16)]
    margins += [abs(2047 * math.cos(2 * math.pi * p / 256) % 1 - 0.5) for p in range(256)]
    check("tables clear of rounding ties", min(margins) > 1e-6, f"margin {min(margins):.2e}")
    check("twiddle 0 and 8", pm.TWIDDLE[0] == (32767, 0) and pm.TWIDDLE[8] == (0, -32767))
    check("nco quadrants", pm.NCO[0] == (2047, 0) and pm.NCO[64] == (0, 2047)
          and pm.NCO[128] == (-2047, 0))


def test_dc_removal():
    capture = pm.Capture(dc_shift=6)
    word = pm.join_sample(300, -200)
    outputs = [capture.push(word) for _ in range(4000)]
    check("dc removal settles", outputs[0][1:] == (300, -200) and outputs[-1][1:] == (0, 0),
          f"last {outputs[-1][1:]}")
    capture = pm.Capture(dc_shift=0)
    check("dc_shift 0 passes", capture.push(word)[1:] == (300, -200))


def test_fft_tone():
    coef = gen_cases.coefficients()
    for channel in (5, 27):
        receiver = pm.Receiver(pm.Settings())
        receiver.load(coef, [(0, 0)] * 32)
        for f in range(10):
            frame = []
            for b in range(32):
                angle = 2 * math.pi * channel * (32 * f + b) / 32
                frame.append((round(500 * math.cos(angle)), round(500 * math.sin(angle))))
            out = receiver.commit(f, frame)
        power = [x * x + y * y for x, y in out.fft]
        peak = max(range(32), key=lambda k: power[k])
        rest = max(p for k, p in enumerate(power) if k != peak)
        ratio = 10 * math.log10(power[peak] / max(rest, 1))
        check(f"tone lands in channel {channel}", peak == channel and ratio > 40,
              f"peak {peak}, {ratio:.0f} dB above the next, X {out.fft[peak]}")


def test_preamble():
    case = gen_cases.preamble()
    result = pm.run(**case)
    burst = gen_cases.PREAMBLE_BURST
    found = [(e.channel, e.frame_index) for e in result.events]
    check("preamble gives one event at its last chip", found == [(burst.channel, burst.start + 63)],
          f"events {found}")


def test_drops():
    case = gen_cases.preamble()
    peak = gen_cases.PREAMBLE_BURST.start + 63
    dropped = pm.run(**case, committed_frames=set(range(200)) - {150})
    found = [(e.frame_index, e.report_frame) for e in dropped.events]
    check("dropped frame flushes the peak", found == [(peak, 151)] and dropped.dropped == 1,
          f"events {found}")

    reset = pm.run(**case, dsp_resets={150})
    check("dsp reset loses the pending peak", reset.events == [])

    # the flag waits for the next record, and a dsp reset clears it
    early = pm.run(**case, committed_frames=set(range(200)) - {20})
    cleared = pm.run(**case, committed_frames=set(range(200)) - {20}, dsp_resets={30})
    whole = pm.run(**case)
    flags = [[(e.drop, e.record >> pm.DROP_BIT & 1) for e in r.events]
             for r in (dropped, early, cleared, whole)]
    check("drop flag on the first record after a dropped frame",
          flags == [[(1, 1)], [(1, 1)], [(0, 0)], [(0, 0)]], f"flags {flags}")


def test_strong():
    # M = (16 * 57)^2 >> 13 = 101 per repetition, S = 404 at the peak
    word = gen_cases.UNIQUE_WORD
    chips = signs(word)
    start = 60
    stream = [(0, 0)] * 200
    for m in range(64):
        stream[start + m] = (57 * chips[m % 16], 0)
    streams = [stream] + [[(0, 0)] * 200] * 31
    rows, events = drive(contiguous_tags(200), streams, pm.Settings(150, word, 1))
    s_values = [row[0] for row in rows]
    above = sum(1 for s in s_values if s > 150)
    found = [(e.frame_index, e.metric) for e in events]
    check("strong burst gives one event", found == [(start + 63, 404)],
          f"events {found}, {above} samples above the threshold")


def test_ties():
    word = gen_cases.UNIQUE_WORD
    chips = signs(word)
    stream = [(0, 0)] * 200
    for m in range(16):
        stream[90 + m] = (0, 200 * chips[m])
    streams = [stream] * 32
    rows, events = drive(contiguous_tags(200), streams, pm.Settings(1000, word, 0x80000001))
    peaks = [n for n in range(200) if rows[n][0] == 1250]
    found = [(e.channel, e.frame_index) for e in events]
    check("equal S keeps the earliest", peaks == [105, 121, 137, 153]
          and found == [(0, 105), (31, 105)], f"S=1250 at {peaks}, events {found}")


def test_gap():
    word = gen_cases.UNIQUE_WORD
    chips = signs(word)
    count = 200
    stream = [(0, 0)] * count
    for m in range(64):
        stream[70 + m] = (100 * chips[m % 16], -50 * chips[m % 16])
    stream[154] = (300, -400)
    streams = [stream] * 32
    peak = 133

    # frame index jumps by 3 after frame 153, 20 frames after the peak
    tags = contiguous_tags(154)
    history = 0
    for n in range(154, count):
        tags.append(pm.Tag(n + 3, history, n % 32))
        history = min(history + 1, pm.HISTORY_LIMIT)
    rows, events = drive(tags, streams, pm.Settings(1000, word, 1))
    found = [(e.channel, e.frame_index, e.report_frame) for e in events]
    check("gap flushes the pending peak", found == [(0, peak, 157)], f"events {found}")

    # only the new sample is in the window of the restart frame
    expected = (300 ** 2 + 400 ** 2) >> 13
    check("history restarts after the gap", rows[154][0] == expected and rows[154][1] == expected,
          f"S {rows[154][0]} expected {expected}")

    # same stream without the gap reports at peak + 63
    rows, events = drive(contiguous_tags(count), streams, pm.Settings(1000, word, 1))
    found = [(e.frame_index, e.report_frame) for e in events]
    check("no gap reports after 63 samples", found == [(peak, peak + 63)], f"events {found}")


def test_case_files():
    for name, _ in gen_cases.ADC_CASES:
        folder = os.path.join(CASES, name)
        if not os.path.isdir(folder):
            check(f"case {name} present", False)
            continue
        result = pm.run(**pm.load_case(folder))
        records = pm.read_hex(f"{folder}/events.hex")
        count = pm.read_hex(f"{folder}/events_count.hex")[0]
        check(f"case {name} files agree with the model",
              records == [e.record for e in result.events] and count == len(records),
              f"{count} events")

    folder = os.path.join(CASES, "correlator")
    threshold, word, enable, _ = pm.read_hex(f"{folder}/settings.hex")
    tags = pm.read_hex(f"{folder}/corr_tag.hex")
    words = pm.read_hex(f"{folder}/corr_in.hex")
    correlator = pm.Correlator()
    sums = []
    records = []
    for n, tag in enumerate(tags):
        rot = [pm.split_sample(w) for w in words[32 * n:32 * n + 32]]
        frame_tag = pm.Tag(tag >> 12, (tag >> 5) & 127, tag & 31)
        frame_sums, events = correlator.frame(frame_tag, rot, pm.Settings(threshold, word, enable))
        sums += frame_sums
        records += [e.record for e in events]
    check("case correlator files agree with the model",
          sums == pm.read_hex(f"{folder}/corr_s.hex")
          and records == pm.read_hex(f"{folder}/corr_events.hex"), f"{len(records)} events")


def main():
    test_tables()
    test_dc_removal()
    test_fft_tone()
    test_preamble()
    test_drops()
    test_strong()
    test_ties()
    test_gap()
    test_case_files()
    print(f"{len(failures)} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
