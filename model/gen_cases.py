#!/usr/bin/env python3
"""Write the testbench cases under tests/cases from the reference model."""

import os
import sys
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import porthole_model as pm

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
UNIT_FRAMES = 16
ALL_CHANNELS = 0xFFFFFFFF
UNIQUE_WORD = 0x1DDA

# The prototype is centred between taps 127 and 128, and the frame's last
# sample is tap 0, so channel sample f looks at ADC time 32f - 96.5.
FILTER_DELAY = 96.5


def prototype():
    """Kaiser-windowed sinc, 256 taps, cutoff 1/64, peak tap 32767."""
    n = np.arange(256) - 127.5
    taps = np.sinc(n / 32) / 32 * np.kaiser(256, 6.0)
    return np.round(taps * 32767 / taps.max()).astype(int)


def coefficients():
    taps = prototype()
    return [int(taps[32 * t + 31 - b]) for b in range(32) for t in range(8)]


def turns_word(turns):
    return int(round(turns * 2**32)) & 0xFFFFFFFF


def signed_turns(word):
    return pm.wrap(word, 32) / 2**32


@dataclass
class Burst:
    channel: int
    start: int          # channel sample of the first chip
    amplitude: float    # ADC units
    phase: float        # turns


def chip_pulse(tau, rolloff=0.35):
    """Raised-cosine chip pulse."""
    tau = np.asarray(tau, dtype=float)
    denominator = 1 - (2 * rolloff * tau) ** 2
    safe = np.where(np.abs(denominator) < 1e-9, 1.0, denominator)
    pulse = np.sinc(tau) * np.cos(np.pi * rolloff * tau) / safe
    limit = np.pi / 4 * np.sinc(1 / (2 * rolloff))
    return np.where(np.abs(denominator) < 1e-9, limit, pulse)


def burst_signal(burst, program, unique_word, length):
    """Complex baseband of one burst at the ADC rate, on its channel's carrier."""
    rate_word, doppler_word = program[burst.channel]
    doppler = signed_turns(doppler_word)
    rate = signed_turns(rate_word)
    n = np.arange(length)
    tau = (n + FILTER_DELAY) / 32
    chips = np.array([1.0 if (unique_word >> (m % 16)) & 1 else -1.0 for m in range(64)])

    envelope = np.zeros(length)
    for m, chip in enumerate(chips):
        offset = tau - (burst.start + m)
        near = np.abs(offset) < 6
        envelope[near] += chip * chip_pulse(offset[near])

    phase = burst.phase + doppler * tau + rate * tau * (tau - 1) / 2
    carrier = burst.channel * n / 32
    return burst.amplitude * envelope * np.exp(2j * np.pi * (phase + carrier))


def quantize(signal):
    i = np.round(signal.real).astype(int)
    q = np.round(signal.imag).astype(int)
    assert max(np.abs(i).max(), np.abs(q).max()) < 2000, "ADC range exceeded"
    return [pm.join_sample(int(a), int(b)) for a, b in zip(i, q)]


def make_program(entries):
    program = [(0, 0)] * 32
    for channel, doppler, rate in entries:
        program[channel] = (turns_word(rate), turns_word(doppler))
    return program


def write_case(name, case):
    """Write the files of one ADC case and return the model's result."""
    folder = os.path.join(ROOT, name)
    os.makedirs(folder, exist_ok=True)
    pm.write_hex(f"{folder}/adc.hex", case["samples"], 6)
    pm.write_hex(f"{folder}/coef.hex", [pm.to_unsigned(h, 16) for h in case["coef"]], 4)
    pm.write_hex(f"{folder}/state.hex",
                 [(rate << 32) | doppler for rate, doppler in case["program"]], 16)
    with open(f"{folder}/settings.hex", "w") as handle:
        handle.write(f"{case['threshold']:06x}\n{case['unique_word']:04x}\n"
                     f"{case['channel_enable']:08x}\n{case['dc_shift']:01x}\n")

    result = pm.run(**case, keep_frames=UNIT_FRAMES)
    pm.write_hex(f"{folder}/events.hex", [event.record for event in result.events], 16)
    pm.write_hex(f"{folder}/events_count.hex", [len(result.events)], 8)

    capture = []
    fir = []
    fft = []
    rot = []
    for frame in result.frames:
        capture += [pm.join_sample(i, q) for i, q in frame.capture]
        fir += [pm.join_sample(i, q, 16) for i, q in frame.fir]
        fft += [pm.join_sample(i, q, 16) for i, q in frame.fft]
        rot += [pm.join_sample(i, q) for i, q in frame.rot]
    pm.write_hex(f"{folder}/capture.hex", capture, 6)
    pm.write_hex(f"{folder}/fir.hex", fir, 8)
    pm.write_hex(f"{folder}/fft.hex", fft, 8)
    pm.write_hex(f"{folder}/rot.hex", rot, 6)
    return result


def adc_case(seed, frames, bursts, program, threshold, channel_enable,
             noise, dc_offset=(0, 0), dc_shift=0, tones=()):
    """Stimulus and settings of one ADC case, as keyword arguments of run."""
    rng = np.random.default_rng(seed)
    length = frames * 32
    signal = noise * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    signal += dc_offset[0] + 1j * dc_offset[1]
    n = np.arange(length)
    for channel, offset, amplitude in tones:
        signal += amplitude * np.exp(2j * np.pi * ((channel + offset) * n / 32 + rng.random()))
    for burst in bursts:
        signal += burst_signal(burst, program, UNIQUE_WORD, length)
    return dict(samples=quantize(signal), coef=coefficients(), program=program,
                threshold=threshold, unique_word=UNIQUE_WORD,
                channel_enable=channel_enable, dc_shift=dc_shift)


# Cases at the ADC

def workload():
    program = make_program([
        (3, 0.06, 3e-5), (11, -0.09, -2e-5), (27, 0.11, 5e-5), (16, -0.04, 0.0),
        (7, 0.02, -4e-5), (12, 0.05, 1e-5), (30, -0.03, 2e-5), (24, 0.08, -3e-5),
        (20, 0.0, 0.0), (1, -0.12, 6e-5)])
    bursts = [
        Burst(3, 30, 180, 0.10),
        Burst(11, 60, 120, 0.55),
        Burst(27, 95, 220, 0.31),
        Burst(12, 90, 200, 0.72),      # disabled channel
        Burst(16, 120, 150, 0.93),
        Burst(30, 140, 60, 0.42),      # below the threshold
        Burst(7, 150, 140, 0.18),
        Burst(3, 175, 160, 0.66),
        Burst(1, 180, 130, 0.05),
        Burst(24, 245, 200, 0.27),     # peak still pending at the end
    ]
    enable = ALL_CHANNELS & ~((1 << 12) | (1 << 20))
    # CW interferer in disabled channel 20, on from the first sample
    tones = [(20, 0.1 / 32, 300)]
    return adc_case(1, 320, bursts, program, 700, enable, noise=40,
                    dc_offset=(120, -80), dc_shift=10, tones=tones)


PREAMBLE_BURST = Burst(9, 50, 150, 0.37)


def preamble():
    program = make_program([(9, -0.07, 2e-5)])
    return adc_case(2, 200, [PREAMBLE_BURST], program, 1000, ALL_CHANNELS, noise=40)


def strong():
    program = make_program([(21, 0.09, -1e-5)])
    bursts = [Burst(21, 60, 62, 0.81)]
    return adc_case(3, 200, bursts, program, 150, ALL_CHANNELS, noise=30)


def quiet():
    program = make_program([(5, 0.1, 1e-5), (18, -0.1, -1e-5)])
    return adc_case(4, 150, [], program, 100, ALL_CHANNELS, noise=40,
                    dc_offset=(-60, 90), dc_shift=8)


# Correlator case with its own channel samples

CORRELATOR_WORD = 0x299F


def correlator_case():
    rng = np.random.default_rng(5)
    frames = 380
    first_index = pm.INDEX_MASK - 149      # the frame index wraps to 0 at frame 150
    gap_at = 200                            # frames from here on skip 5 indexes
    signs = [1 if (CORRELATOR_WORD >> i) & 1 else -1 for i in range(16)]

    z = np.zeros((frames, 32), dtype=complex)
    noisy = [k for k in range(32) if k not in (1, 2, 3)]
    z[:, noisy] = 6 * (rng.standard_normal((frames, len(noisy)))
                       + 1j * rng.standard_normal((frames, len(noisy))))

    def preamble(channel, start, value, repetitions=4):
        for m in range(16 * repetitions):
            z[start + m, channel] += signs[m % 16] * value

    preamble(0, 70, 2047 + 2047j)           # full scale
    preamble(1, 80, 200, repetitions=1)     # four equal S values
    preamble(2, 75, 64)                     # S equals the threshold
    preamble(3, 100, -2048 - 2048j)         # most negative code
    preamble(5, 90, 150 + 80j)              # disabled channel
    preamble(9, 110, 90 - 40j)
    preamble(13, 120, 120j)                 # peak flushed by the gap
    preamble(17, 200, 110 + 110j)           # main peak before history reaches 64
    preamble(22, 215, 70 + 50j)             # after the gap
    preamble(30, 60, -130 + 20j)
    preamble(30, 130, 140 + 10j)            # second burst in one channel

    rot = np.clip(np.round(z.real), -2048, 2047).astype(int), \
        np.clip(np.round(z.imag), -2048, 2047).astype(int)
    settings = pm.Settings(512, CORRELATOR_WORD, ALL_CHANNELS & ~(1 << 5))
    correlator = pm.Correlator()

    tags = []
    words = []
    sums = []
    events = []
    history = 0
    for f in range(frames):
        index = (first_index + f + (5 if f >= gap_at else 0)) & pm.INDEX_MASK
        if f == 0 or f == gap_at:
            history = 0
        else:
            history = min(history + 1, pm.HISTORY_LIMIT)
        tag = pm.Tag(index, history, f % 32)
        samples = [(int(rot[0][f, k]), int(rot[1][f, k])) for k in range(32)]
        frame_sums, frame_events = correlator.frame(tag, samples, settings)
        tags.append(tag.word())
        words += [pm.join_sample(i, q) for i, q in samples]
        sums += frame_sums
        events += frame_events

    folder = os.path.join(ROOT, "correlator")
    os.makedirs(folder, exist_ok=True)
    with open(f"{folder}/settings.hex", "w") as handle:
        handle.write(f"{settings.threshold:06x}\n{settings.unique_word:04x}\n"
                     f"{settings.channel_enable:08x}\n0\n")
    pm.write_hex(f"{folder}/corr_tag.hex", tags, 12)
    pm.write_hex(f"{folder}/corr_in.hex", words, 6)
    pm.write_hex(f"{folder}/corr_s.hex", sums, 6)
    pm.write_hex(f"{folder}/corr_events.hex", [event.record for event in events], 16)
    pm.write_hex(f"{folder}/corr_events_count.hex", [len(events)], 8)
    return events, frames


def describe(name, events, frames):
    print(f"{name}: {frames} frames, {frames * 32} samples, {frames * 280} clk_dsp cycles, "
          f"{len(events)} events")
    for event in events:
        print(f"  channel {event.channel:2d} peak frame {event.frame_index} "
              f"reported in frame {event.report_frame} S {event.metric}"
              + (" drop" if event.drop else ""))


ADC_CASES = (("workload", workload), ("preamble", preamble), ("strong", strong), ("quiet", quiet))


def main():
    for name, build in ADC_CASES:
        case = build()
        result = write_case(name, case)
        describe(name, result.events, len(case["samples"]) // 32)
    events, frames = correlator_case()
    describe("correlator", events, frames)


if __name__ == "__main__":
    main()
