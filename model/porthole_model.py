"""Bit-exact reference model of porthole-rx."""

import math
from dataclasses import dataclass, field, replace

CHANNELS = 32
TAPS = 8
INDEX_BITS = 34
INDEX_MASK = (1 << INDEX_BITS) - 1
DROP_BIT = 58
HISTORY_LIMIT = 64
PEAK_AGE = 63


# Integer helpers

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def round_half_up(value):
    return math.floor(value + 0.5)


def bitrev5(value):
    result = 0
    for bit in range(5):
        result |= ((value >> bit) & 1) << (4 - bit)
    return result


def split_sample(word):
    """Split a 24-bit {I[11:0], Q[11:0]} word into signed I and Q."""
    return wrap(word >> 12, 12), wrap(word, 12)


def join_sample(i, q, bits=12):
    return (to_unsigned(i, bits) << bits) | to_unsigned(q, bits)


# Constant tables

# These are the only floating-point values. No entry lies near a rounding tie,
# so any libm gives the same integers.

# FFT twiddle for exponent e: (wr, wi)
TWIDDLE = [(round_half_up(32767 * math.cos(2 * math.pi * e / 32)),
            -round_half_up(32767 * math.sin(2 * math.pi * e / 32)))
           for e in range(16)]

# NCO table for phase p = ph[31:24]: (c, s)
NCO = [(round_half_up(2047 * math.cos(2 * math.pi * p / 256)),
        round_half_up(2047 * math.sin(2 * math.pi * p / 256)))
       for p in range(256)]


def event_record(channel, frame_index, metric, drop=0):
    """Pack a 64-bit event record."""
    return ((channel & 31) << 59) | ((drop & 1) << DROP_BIT) \
        | ((frame_index & INDEX_MASK) << 24) | (metric & 0xFFFFFF)


# Capture and DC removal

class Capture:
    """clk_adc side: DC removal and the sample index.

    ``dc_shift`` can be changed between samples, as the ring would do it.
    """

    def __init__(self, dc_shift=0):
        self.dc_shift = dc_shift
        self.reset()

    def reset(self):
        self.acc = [0, 0]
        self.index = 0

    def push(self, word):
        """Take one valid ADC word and return (index, I, Q) after DC removal."""
        out = []
        for part, x in enumerate(split_sample(word)):
            y = sat(x - (self.acc[part] >> 16), 12)
            if self.dc_shift:
                self.acc[part] = wrap(self.acc[part] + ((y << 16) >> self.dc_shift), 29)
            else:
                self.acc[part] = 0
            out.append(y)
        index = self.index
        self.index = (self.index + 1) & ((1 << 40) - 1)
        return index, out[0], out[1]


# Channelizer stages

def fir_frame(coef, frames, history):
    """Polyphase FIR of one frame.

    ``frames`` lists the frames since the restart, newest last, each a list
    of 32 (I, Q) pairs in branch order. ``coef`` is the 256-word memory.
    Returns 32 (yI, yQ) pairs in branch order.
    """
    out = []
    for b in range(CHANNELS):
        acc_i = 0
        acc_q = 0
        for t in range(TAPS):
            if t > history:
                continue
            h = coef[b * TAPS + t]
            x_i, x_q = frames[-1 - t][b]
            acc_i += h * x_i
            acc_q += h * x_q
        out.append((sat(acc_i >> 13, 16), sat(acc_q >> 13, 16)))
    return out


def fft32(branches):
    """32-point DIT FFT with a halving per stage; input in branch order."""
    data = [None] * CHANNELS
    for b in range(CHANNELS):
        data[bitrev5(b)] = branches[b]

    for s in range(5):
        span = 1 << s
        for group in range(0, CHANNELS, 2 * span):
            for offset in range(span):
                i = group + offset
                j = i + span
                wr, wi = TWIDDLE[(i % span) << (4 - s)]
                ar, ai = data[i]
                br, bi = data[j]
                tr = (br * wr - bi * wi) >> 15
                ti = (br * wi + bi * wr) >> 15
                data[i] = (sat((ar + tr) >> 1, 16), sat((ai + ti) >> 1, 16))
                data[j] = (sat((ar - tr) >> 1, 16), sat((ai - ti) >> 1, 16))
    return data


def derotate(x_r, x_i, phase):
    c, s = NCO[phase >> 24]
    z_r = sat((x_r * c + x_i * s) >> 13, 12)
    z_i = sat((x_i * c - x_r * s) >> 13, 12)
    return z_r, z_i


class Derotator:
    """Derotator state memory, 64 words of 64 bits, and the reload flags."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.state = [0] * 64
        self.reload = [False] * CHANNELS

    def write(self, address, word):
        self.state[address] = word & ((1 << 64) - 1)
        if address >= CHANNELS:
            self.reload[address - CHANNELS] = True

    def frame(self, channels):
        out = []
        for k, (x_r, x_i) in enumerate(channels):
            ph = self.state[k] >> 32
            fr = self.state[k] & 0xFFFFFFFF
            rate = self.state[CHANNELS + k] >> 32
            doppler = self.state[CHANNELS + k] & 0xFFFFFFFF
            if self.reload[k]:
                ph = 0
                fr = doppler
                self.reload[k] = False
            out.append(derotate(x_r, x_i, ph))
            ph = (ph + fr) & 0xFFFFFFFF
            fr = (fr + rate) & 0xFFFFFFFF
            self.state[k] = (ph << 32) | fr
        return out


# Correlator

@dataclass
class Settings:
    threshold: int = 0
    unique_word: int = 0
    channel_enable: int = 0


@dataclass
class Event:
    report_frame: int       # frame index of the frame that reported it
    channel: int
    frame_index: int        # frame index of the peak
    metric: int
    record: int
    drop: int = 0           # drop flag, record bit 58


@dataclass
class Tag:
    frame_index: int
    history: int
    slot: int

    def word(self):
        return (self.frame_index << 12) | (self.history << 5) | self.slot


class Correlator:
    """The four lanes, seen as 32 independent channels."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.z = [[] for _ in range(CHANNELS)]
        self.m = [[] for _ in range(CHANNELS)]
        self.a = [[] for _ in range(CHANNELS)]
        self.pending = [None] * CHANNELS      # [S, age] or None
        self.last_index = None

    def frame(self, tag, rot, settings):
        """Process the 32 channel samples of one frame.

        Returns (S per channel, events in channel order).
        """
        v = tag.history
        signs = [1 if (settings.unique_word >> i) & 1 else -1 for i in range(16)]
        sums = []
        events = []
        for k in range(CHANNELS):
            if v == 0:
                self.z[k] = []
                self.m[k] = []
                self.a[k] = []

            # coherent sum
            window = self.z[k] + [rot[k]]
            c_i = 0
            c_q = 0
            for i in range(16):
                age = 15 - i
                if age > v:
                    continue
                z_i, z_q = window[-1 - age]
                c_i += signs[i] * z_i
                c_q += signs[i] * z_q
            power = c_i * c_i + c_q * c_q
            metric = power >> 13
            a_sum = metric + (self.m[k][-16] if v >= 16 else 0)
            s_sum = a_sum + (self.a[k][-32] if v >= 32 else 0)
            sums.append(s_sum)

            self.z[k] = window[-15:]
            self.m[k] = (self.m[k] + [metric])[-16:]
            self.a[k] = (self.a[k] + [a_sum])[-32:]

            # peak rule
            pending = self.pending[k]
            if v == 0 and pending is not None:
                index = (self.last_index - pending[1]) & INDEX_MASK
                events.append(self._event(tag, k, index, pending[0]))
                pending = None

            enabled = (settings.channel_enable >> k) & 1
            candidate = v >= HISTORY_LIMIT and enabled and s_sum > settings.threshold
            if candidate and (pending is None or s_sum > pending[0]):
                pending = [s_sum, 0]
            elif pending is not None:
                pending[1] += 1
                if pending[1] == PEAK_AGE:
                    index = (tag.frame_index - PEAK_AGE) & INDEX_MASK
                    events.append(self._event(tag, k, index, pending[0]))
                    pending = None
            self.pending[k] = pending

        self.last_index = tag.frame_index
        return sums, events

    @staticmethod
    def _event(tag, channel, index, metric):
        return Event(tag.frame_index, channel, index, metric,
                     event_record(channel, index, metric))


# dsp side

@dataclass
class FrameResult:
    tag: Tag
    capture: list
    fir: list
    fft: list
    rot: list
    sums: list
    events: list


class Receiver:
    """clk_dsp side: frame commit, channelizer, correlator and drop flag.

    After ``reset`` the coefficient and state memories are zero, as after the
    sweeps, and no drop is pending. Settings survive a reset because the ring
    holds them.
    """

    def __init__(self, settings=None):
        self.settings = settings or Settings()
        self.coef = [0] * 256
        self.derotator = Derotator()
        self.correlator = Correlator()
        self.reset()

    def reset(self):
        self.coef = [0] * 256
        self.derotator.reset()
        self.correlator.reset()
        self.frames = []
        self.last_index = None
        self.history = 0
        self.committed = 0
        self.drop_pending = False

    def drop(self):
        """A partial frame was dropped, or a record found the event FIFO full.

        The first record raised after it carries the drop flag. The block
        writes a record two to three frames after the commit that raises it
        and flags the first record written after the loss, so in the block
        the flag can go on a record raised by a frame before the loss.
        """
        self.drop_pending = True

    def write_coef(self, address, value):
        self.coef[address] = wrap(value, 16)

    def write_state(self, address, word):
        self.derotator.write(address, word)

    def load(self, coef, program):
        """Write all 256 coefficients and the 32 program words (rate, doppler)."""
        for address, value in enumerate(coef):
            self.write_coef(address, value)
        for k, (rate, doppler) in enumerate(program):
            self.write_state(CHANNELS + k, (to_unsigned(rate, 32) << 32) | to_unsigned(doppler, 32))

    def next_tag(self, frame_index):
        frame_index &= INDEX_MASK
        restart = self.last_index is None or frame_index != ((self.last_index + 1) & INDEX_MASK)
        if restart:
            history = 0
        else:
            history = min(self.history + 1, HISTORY_LIMIT)
        return Tag(frame_index, history, self.committed % 32)

    def commit(self, frame_index, samples):
        """Commit one frame of 32 (I, Q) samples after DC removal."""
        tag = self.next_tag(frame_index)
        if tag.history == 0:
            self.frames = []
        self.frames = (self.frames + [samples])[-TAPS:]

        fir = fir_frame(self.coef, self.frames, tag.history)
        fft = fft32(fir)
        rot = self.derotator.frame(fft)
        sums, events = self.correlator.frame(tag, rot, self.settings)
        if events and self.drop_pending:
            first = events[0]
            events[0] = replace(first, drop=1, record=first.record | (1 << DROP_BIT))
            self.drop_pending = False

        self.last_index = tag.frame_index
        self.history = tag.history
        self.committed += 1
        return FrameResult(tag, samples, fir, fft, rot, sums, events)


@dataclass
class RunResult:
    events: list = field(default_factory=list)
    frames: list = field(default_factory=list)     # FrameResult of the first keep_frames
    committed: int = 0
    dropped: int = 0


def run(samples, coef, program, threshold, unique_word, channel_enable,
        dc_shift=0, committed_frames=None, dsp_resets=(), keep_frames=0):
    """Expected events for a stream of ADC words.

    samples          ADC words {I[11:0], Q[11:0]}, sample index 0 onwards,
                     every one valid, starting right after rst_adc_n.
    coef             256 coefficients, h[b][t] at b*8 + t.
    program          32 pairs (rate, doppler) for program words 32 + k.
    threshold, unique_word, channel_enable, dc_shift
                     the ring settings, loaded before the first sample.
    committed_frames frame indexes that the dsp side commits; None commits
                     every complete frame. Leave a frame out to model a drop
                     (clk_adc stop, idle handshake, FIFO clear): the next
                     committed frame is then a restart frame, and the next
                     record carries the drop flag.
    dsp_resets       frame indexes before which rst_dsp_n is pulsed. The
                     memories are swept and written again with coef and
                     program, and every pending peak and drop flag is lost.
    keep_frames      keep the unit values (capture, FIR, FFT, derotator,
                     S) of this many committed frames.

    Returns a RunResult whose events are in the order of their report frame,
    then channel. A pending peak that is not reported by the end of the
    stream is not listed, because the block retains it. Example::

        result = run(adc_words, coef, program, threshold=700, unique_word=0x1DDA,
                     channel_enable=0xFFFFFFFF, dc_shift=10,
                     committed_frames=set(range(320)) - {150})
        records = [event.record for event in result.events]

    For settings or program words that change between frames, drive Capture
    and Receiver directly, as this function does.
    """
    capture = Capture(dc_shift)
    receiver = Receiver(Settings(threshold, unique_word, channel_enable))
    receiver.load(coef, program)
    result = RunResult()
    resets = set(dsp_resets)
    frame = []

    for word in samples:
        index, i, q = capture.push(word)
        frame.append((i, q))
        if len(frame) < CHANNELS:
            continue
        frame_index = (index >> 5) & INDEX_MASK
        if frame_index in resets:
            receiver.reset()
            receiver.load(coef, program)
        if committed_frames is None or frame_index in committed_frames:
            out = receiver.commit(frame_index, frame)
            result.events.extend(out.events)
            if result.committed < keep_frames:
                result.frames.append(out)
            result.committed += 1
        else:
            receiver.drop()
            result.dropped += 1
        frame = []
    return result


# Case files

def read_hex(path):
    with open(path) as handle:
        return [int(line.split()[0], 16) for line in handle if line.strip()]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def load_case(folder):
    """Read adc, coef, state and settings of a case folder."""
    adc = read_hex(f"{folder}/adc.hex")
    coef = [wrap(value, 16) for value in read_hex(f"{folder}/coef.hex")]
    program = [(word >> 32, word & 0xFFFFFFFF) for word in read_hex(f"{folder}/state.hex")]
    threshold, unique_word, channel_enable, dc_shift = read_hex(f"{folder}/settings.hex")
    return dict(samples=adc, coef=coef, program=program, threshold=threshold,
                unique_word=unique_word, channel_enable=channel_enable, dc_shift=dc_shift)
