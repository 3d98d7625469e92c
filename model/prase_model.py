#!/usr/bin/env python3
"""Bit-exact reference model of the Prase-CHE tracker at its ports."""

import sys
from collections import Counter, deque
from dataclasses import dataclass, field
from pathlib import Path

ANGLE_STEPS = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
TONE_SETTINGS = (12, 6, 3, 1)
SLOTS = 4
MAX_GROUPS = 256
PILOT_REFERENCE = (127, 0)
NO_REFERENCE = (0, 0)
PHASE_BITS = 29
GATE = 8192  # a contributing group's angle within 1/8 turn of the previous fit

# Drop causes
MISSING_LAST = 1
EARLY_LAST = 2
SECOND_FIRST = 3
TAG_BEHIND = 4
TAG_AHEAD = 5

# Every clamp that takes effect is counted here, by name, so that a case
# generator can show which saturations its stimulus reaches.
saturations = Counter()


# Integer helpers

def wrap(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sat(value, width, event=None):
    limit = (1 << (width - 1)) - 1
    if -limit <= value <= limit:
        return value
    if event:
        saturations[event] += 1
    return limit if value > 0 else -limit


def usat(value, width, event=None):
    limit = (1 << width) - 1
    if 0 <= value <= limit:
        return value
    if event:
        saturations[event] += 1
    return limit if value > 0 else 0


def clamp(value, limit, event=None):
    if -limit <= value <= limit:
        return value
    if event:
        saturations[event] += 1
    return limit if value > 0 else -limit


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def register(value, width, signed=True):
    """Check that a value fits the register width that the numerics give."""
    low, high = (-(1 << (width - 1)), (1 << (width - 1)) - 1) if signed else (0, (1 << width) - 1)
    if not low <= value <= high:
        raise OverflowError(f"{value} does not fit {width} bits")
    return value


# Descriptor

@dataclass(frozen=True)
class Descriptor:
    length: int
    tones: int
    span: int = 1
    bpsk: bool = False
    iterations: int = 4
    llr_shift: int = 0
    tag: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(length=(word & 0x7FF) + 1,
                   tones=TONE_SETTINGS[(word >> 11) & 3],
                   span=((word >> 13) & 7) + 1,
                   bpsk=bool((word >> 16) & 1),
                   iterations=((word >> 17) & 3) + 1,
                   llr_shift=(word >> 19) & 0xF,
                   tag=(word >> 24) & 0xFF)

    def word(self):
        return ((self.length - 1)
                | TONE_SETTINGS.index(self.tones) << 11
                | (self.span - 1) << 13
                | int(self.bpsk) << 16
                | (self.iterations - 1) << 17
                | self.llr_shift << 19
                | self.tag << 24)

    @property
    def groups(self):
        return -(-self.length // self.tones)

    @property
    def symbols(self):
        return -(-self.groups // self.span)

    @property
    def beats(self):
        return -(-self.length // SLOTS)

    def accepted(self):
        """The DESC register refuses a descriptor outside these bounds."""
        return (1 <= self.length <= 2048 and self.tones in TONE_SETTINGS
                and 1 <= self.span <= 8 and 1 <= self.iterations <= 4
                and 0 <= self.llr_shift <= 15 and self.groups <= MAX_GROUPS)


# Ports

@dataclass(frozen=True)
class Element:
    i: int
    q: int
    pilot: bool = False


@dataclass(frozen=True)
class Beat:
    first: bool
    last: bool
    tag: int
    pilot: int
    data: tuple

    def element(self, k):
        i, q = self.data[k]
        return Element(i, q, bool((self.pilot >> k) & 1))

    def word(self):
        value = int(self.first) << 109 | int(self.last) << 108 | self.tag << 100 | self.pilot << 96
        for k, (i, q) in enumerate(self.data):
            value |= ((i & 0xFFF) | (q & 0xFFF) << 12) << (24 * k)
        return value

    @classmethod
    def from_word(cls, value):
        data = tuple((wrap(value >> (24 * k), 12), wrap(value >> (24 * k + 12), 12)) for k in range(SLOTS))
        return cls(first=bool((value >> 109) & 1), last=bool((value >> 108) & 1),
                   tag=(value >> 100) & 0xFF, pilot=(value >> 96) & 0xF, data=data)


@dataclass(frozen=True)
class OutBeat:
    first: bool
    last: bool
    tag: int
    llr: int

    def word(self):
        return int(self.first) << 73 | int(self.last) << 72 | self.tag << 64 | self.llr


@dataclass(frozen=True)
class Result:
    tag: int
    offset: int
    rate: int
    snr: int

    def word(self):
        return self.tag << 48 | self.snr << 32 | (self.rate & 0xFFFF) << 16 | (self.offset & 0xFFFF)


@dataclass(frozen=True)
class Drop:
    cause: int
    tag: int

    def word(self):
        return self.cause << 8 | self.tag


def pack_llrs(pairs):
    value = 0
    for k, (l_i, l_q) in enumerate(pairs):
        value |= ((l_i & 0xFF) | (l_q & 0xFF) << 8) << (16 * k)
    return value


# Rows and groups

@dataclass(frozen=True)
class Row:
    group: int
    symbol: int
    first_element: int
    slots: tuple


def group_size(desc, g):
    return min(desc.tones, desc.length - desc.tones * g)


def pack_rows(desc, elements):
    rows = []
    for g in range(desc.groups):
        start = desc.tones * g
        size = group_size(desc, g)
        for first in range(0, size, SLOTS):
            slots = tuple(elements[start + first + k] if first + k < size else None for k in range(SLOTS))
            rows.append(Row(g, g // desc.span, start + first, slots))
    return rows


# M pass

def m_slot(element, reference):
    s_i, s_q = reference
    m_i = register(element.i * s_i + element.q * s_q, 21)
    m_q = register(element.q * s_i - element.i * s_q, 21)
    q = register(s_i * s_i + s_q * s_q, 16, signed=False)
    return m_i, m_q, q


# Estimate stream

def least_squares(c_i, c_q, q):
    if q == 0:
        return 0, 0
    return (sat(trunc_div(128 * c_i, q), 16, "h_least_squares"),
            sat(trunc_div(128 * c_q, q), 16, "h_least_squares"))


def cordic_vector(c_i, c_q):
    if c_i < 0:
        x, y, z = -c_i, -c_q, 32768
    else:
        x, y, z = c_i, c_q, 0
    for j, step in enumerate(ANGLE_STEPS):
        if y >= 0:
            x, y, z = x + (y >> j), y - (x >> j), z + step
        else:
            x, y, z = x - (y >> j), y + (x >> j), z - step
        register(x, 27)
        register(y, 27)
        z &= 0xFFFF
    return z, x


@dataclass
class ChannelWord:
    h_i: int
    h_q: int
    angle: int
    has_ref: bool

    def word(self):
        return (self.h_i & 0xFFFF) | (self.h_q & 0xFFFF) << 16 | self.angle << 32 | int(self.has_ref) << 48


@dataclass
class FitSums:
    n: int = 0
    st: int = 0
    stt: int = 0
    su: int = 0
    stu: int = 0

    def add(self, t, u):
        self.n += 1
        self.st += t
        self.stt += t * t
        self.su += u
        self.stu += t * u

    def __add__(self, other):
        return FitSums(self.n + other.n, self.st + other.st, self.stt + other.stt,
                       self.su + other.su, self.stu + other.stu)


class EstimateStream:
    """Per-group estimate and fit sums of one M pass."""

    def __init__(self, symbols, prior=None):
        self.prior = prior
        self.symbols = symbols
        self.middle = symbols // 2
        self.half_a = FitSums()
        self.half_b = FitSums()
        self.magnitude = 0
        self.energy = 0
        self.unwrapped = None

    def group(self, t, c_i, c_q, q):
        has_ref = q != 0
        h_i, h_q = least_squares(c_i, c_q, q)
        angle, magnitude = cordic_vector(c_i, c_q)

        if not (has_ref and (c_i or c_q)):
            return ChannelWord(h_i, h_q, angle, has_ref)
        if self.prior is None:
            if self.unwrapped is None:
                self.unwrapped = wrap(angle, 16)
            else:
                step = wrap(angle - self.unwrapped, 16)
                self.unwrapped = wrap(self.unwrapped + step, 24)
        else:
            predicted = predicted_phase(self.prior, t)
            step = wrap(angle - predicted, 16)
            if abs(step) >= GATE:
                return ChannelWord(h_i, h_q, angle, has_ref)
            self.unwrapped = wrap(predicted + step, 24)
        half = self.half_b if t >= self.middle else self.half_a
        half.add(t, self.unwrapped)
        self.magnitude += magnitude
        self.energy += q

        return ChannelWord(h_i, h_q, angle, has_ref)


# Solve

def line_fit(sums):
    d = sums.n * sums.stt - sums.st * sums.st
    if sums.n < 2 or d <= 0:
        return None
    n = sums.n * sums.stu - sums.st * sums.su
    return sat(trunc_div(256 * n, d), 24, "slope")


@dataclass(frozen=True)
class Fit:
    """The solve's w, r, f and a, in the units of the numerics."""

    offset: int
    rate: int
    phase: int
    amplitude: int
    middle: int
    groups: int
    level: int = 0


def solve(stream):
    whole = stream.half_a + stream.half_b
    slope = line_fit(whole)
    w = 0 if slope is None else slope
    w_a = line_fit(stream.half_a)
    w_b = line_fit(stream.half_b)

    if w_a is not None and w_b is not None and stream.symbols >= 4:
        r = sat(trunc_div(32 * (w_b - w_a), stream.symbols), 16, "rate")
    else:
        r = 0

    f = trunc_div(256 * whole.su - w * whole.st, whole.n) % (1 << 24) if whole.n >= 1 else 0

    # mean of t*(2*tm - t) over the contributing groups, never negative
    tm = stream.middle
    level = register((2 * tm * whole.st - whole.stt) // whole.n, 15, signed=False) if whole.n >= 1 else 0

    if stream.energy > 0:
        a = usat(trunc_div(755 * stream.magnitude, 16 * stream.energy), 15, "amplitude")
    else:
        a = 0

    return Fit(w, r, f, a, stream.middle, whole.n, level)


def window_offset(fit):
    return sat(fit.offset >> 4, 16, "offset")


# Phasor generator

def phasor(fit, symbols):
    mask = (1 << PHASE_BITS) - 1
    tm = fit.middle
    phase = (32 * fit.phase + fit.rate * fit.level) & mask
    step = (32 * fit.offset + fit.rate * (1 - 2 * tm)) & mask
    for _ in range(symbols):
        yield phase
        phase = (phase + step) & mask
        step = (step + 2 * fit.rate) & mask


def predicted_phase(fit, t):
    """The previous fit's phase of symbol t, unwrapped, in 2^-16 turn and 24 bits."""
    return wrap(polynomial(fit, t) >> (PHASE_BITS - 16), 24)


def polynomial(fit, t):
    """The fitted phase of symbol t in 2^-29 turn, whole turns kept."""
    return 32 * fit.phase + 32 * fit.offset * t + fit.rate * (t * (t - 2 * fit.middle) + fit.level)


def fitted_phase(fit, t):
    return polynomial(fit, t) & ((1 << PHASE_BITS) - 1)


def cordic_rotate(amplitude, angle):
    b = wrap(angle, 16)
    if b >= 16384 or b < -16384:
        x, z = -amplitude, wrap(b - 32768, 16)
    else:
        x, z = amplitude, b
    y = 0
    for j, step in enumerate(ANGLE_STEPS):
        if z >= 0:
            x, y, z = x - (y >> j), y + (x >> j), z - step
        else:
            x, y, z = x + (y >> j), y - (x >> j), z + step
        register(x, 18)
        register(y, 18)
    return sat(x, 16, "model_channel"), sat(y, 16, "model_channel")


def model_channel(fit, phase):
    return cordic_rotate(fit.amplitude, phase >> (PHASE_BITS - 16))


# E pass

def e_slot(element, h, llr_shift, bpsk):
    h_i, h_q = h
    shift = 8 + llr_shift
    z_i = register(element.i * h_i + element.q * h_q, 29)
    z_q = register(element.q * h_i - element.i * h_q, 29)
    l_i = sat(z_i >> shift, 8, "llr")
    l_q = 0 if bpsk else sat(z_q >> shift, 8, "llr")
    limit = 127 if bpsk else 90
    posterior = (clamp(2 * l_i, limit, "posterior"), clamp(2 * l_q, limit, "posterior"))
    return (l_i, l_q), posterior, (z_i, z_q)


def sign(value):
    return 1 if value >= 0 else -1


def decision(element, z, bpsk):
    if element.pilot:
        return PILOT_REFERENCE
    if bpsk:
        return 127 * sign(z[0]), 0
    return 90 * sign(z[0]), 90 * sign(z[1])


def error_terms(element, h, x):
    h_i, h_q = h
    x_i, x_q = x
    e_i = sat(element.i - ((h_i * x_i - h_q * x_q) >> 7), 16, "error")
    e_q = sat(element.q - ((h_q * x_i + h_i * x_q) >> 7), 16, "error")
    return e_i * e_i + e_q * e_q, element.i * element.i + element.q * element.q


def snr_ratio(power, noise):
    if noise == 0:
        saturations["snr_noiseless"] += 1
        return 65535
    if power > noise:
        return usat(trunc_div(256 * (power - noise), noise), 16, "snr")
    saturations["snr_floor"] += 1
    return 0


# Engine

@dataclass
class Iteration:
    fit: Fit
    referenced_groups: int
    llrs: list


@dataclass
class WindowRun:
    desc: Descriptor
    beats: list
    result: Result
    iterations: list = field(default_factory=list)


def run_window(desc, elements):
    rows = pack_rows(desc, elements)
    rows_of_group = [[] for _ in range(desc.groups)]
    for index, row in enumerate(rows):
        rows_of_group[row.group].append(index)

    posteriors = [[NO_REFERENCE] * SLOTS for _ in rows]
    iterations = []
    power = noise = 0

    for iteration in range(desc.iterations):
        first = iteration == 0
        last = iteration == desc.iterations - 1

        # M pass
        stream = EstimateStream(desc.symbols, None if first else iterations[-1].fit)
        channel = []
        for g in range(desc.groups):
            c_i = c_q = q = 0
            for index in rows_of_group[g]:
                for k, element in enumerate(rows[index].slots):
                    if element is None:
                        continue
                    if element.pilot:
                        reference = PILOT_REFERENCE
                    elif first:
                        reference = NO_REFERENCE
                    else:
                        reference = posteriors[index][k]
                    m_i, m_q, q_slot = m_slot(element, reference)
                    c_i += m_i
                    c_q += m_q
                    q += q_slot
            register(c_i, 24)
            register(c_q, 24)
            register(q, 19, signed=False)
            channel.append(stream.group(g // desc.span, c_i, c_q, q))

        # Solve
        fit = solve(stream)
        phases = list(phasor(fit, desc.symbols))
        model = {}

        # E pass
        llrs = [None] * desc.length
        row_llrs = []
        for index, row in enumerate(rows):
            word = channel[row.group]
            if word.has_ref and first:
                h = (word.h_i, word.h_q)
            else:
                if row.symbol not in model:
                    model[row.symbol] = model_channel(fit, phases[row.symbol])
                h = model[row.symbol]
            pairs = []
            for k, element in enumerate(row.slots):
                if element is None:
                    pairs.append((0, 0))
                    posteriors[index][k] = NO_REFERENCE
                    continue
                llr, posterior, z = e_slot(element, h, desc.llr_shift, desc.bpsk)
                posteriors[index][k] = posterior
                pairs.append(llr)
                llrs[row.first_element + k] = llr
                if last:
                    slot_noise, slot_power = error_terms(element, h, decision(element, z, desc.bpsk))
                    noise += slot_noise
                    power += slot_power
            row_llrs.append(pairs)

        iterations.append(Iteration(fit, sum(word.has_ref for word in channel), llrs))

    register(noise, 43, signed=False)
    register(power, 35, signed=False)

    final = iterations[-1].fit
    result = Result(desc.tag, window_offset(final), final.rate, snr_ratio(power, noise))
    beats = [OutBeat(index == 0, index == len(rows) - 1, desc.tag, pack_llrs(pairs))
             for index, pairs in enumerate(row_llrs)]
    return WindowRun(desc, beats, result, iterations)


# Input writer

class StimulusStall(Exception):
    """A beat would wait for a descriptor that the stimulus never commits."""


def tag_order(in_tag, tag):
    """0 when equal, 1 when in_tag is ahead of tag, -1 when behind."""
    d = (in_tag - tag) % 256
    if d == 0:
        return 0
    return 1 if d < 128 else -1


class InputWriter:
    """Marker and tag rules of the writer, one accepted beat at a time."""

    def __init__(self, descriptors):
        self.queue = deque(descriptors)
        self.desc = None
        self.elements = []
        self.count = 0

    def take(self, beat):
        events = []
        if self.desc is not None:
            if beat.first:
                events.append(Drop(SECOND_FIRST, self.desc.tag))
                self.desc = None
            else:
                self.store(beat, events)
                return events

        if not self.queue:
            raise StimulusStall("a beat arrives with no window open and no descriptor left")
        if not beat.first:
            return events

        while True:
            if not self.queue:
                raise StimulusStall(f"window {beat.tag:#04x} waits for a descriptor that never comes")
            head = self.queue[0]
            order = tag_order(beat.tag, head.tag)
            if order == 0:
                self.queue.popleft()
                self.desc = head
                self.elements = []
                self.count = 0
                self.store(beat, events)
                return events
            if order > 0:
                self.queue.popleft()
                events.append(Drop(TAG_AHEAD, head.tag))
                continue
            events.append(Drop(TAG_BEHIND, beat.tag))
            return events

    def store(self, beat, events):
        desc = self.desc
        self.count += 1
        for k in range(SLOTS):
            if len(self.elements) < desc.length:
                self.elements.append(beat.element(k))

        if self.count == desc.beats:
            if beat.last:
                events.append((desc, self.elements))
            else:
                events.append(Drop(MISSING_LAST, desc.tag))
            self.desc = None
        elif beat.last:
            events.append(Drop(EARLY_LAST, desc.tag))
            self.desc = None


# Whole tracker

@dataclass
class Expected:
    descriptors: list
    beats: list
    out: list = field(default_factory=list)
    results: list = field(default_factory=list)
    drops: list = field(default_factory=list)
    runs: list = field(default_factory=list)


def run(descriptors, beats):
    expected = Expected(list(descriptors), list(beats))
    writer = InputWriter(descriptors)
    for beat in beats:
        for event in writer.take(beat):
            if isinstance(event, Drop):
                expected.drops.append(event)
                continue
            window = run_window(*event)
            expected.runs.append(window)
            expected.out.extend(window.beats)
            expected.results.append(window.result)
    return expected


# Case files

def case_lines(expected):
    counts = (len(expected.descriptors), len(expected.beats), len(expected.out),
              len(expected.results), len(expected.drops))
    items = {
        "count.hex": (counts, 8),
        "desc.hex": ([desc.word() for desc in expected.descriptors], 8),
        "in.hex": ([beat.word() for beat in expected.beats], 28),
        "out.hex": ([beat.word() for beat in expected.out], 19),
        "res.hex": ([result.word() for result in expected.results], 14),
        "drop.hex": ([drop.word() for drop in expected.drops], 3),
    }
    return {name: [f"{value:0{digits}x}" for value in values] for name, (values, digits) in items.items()}


def write_case(folder, expected):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for name, lines in case_lines(expected).items():
        (folder / name).write_text("".join(line + "\n" for line in lines))


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def check_case(folder):
    """Run the model on a case's stimulus and compare every file."""
    folder = Path(folder)
    descriptors = [Descriptor.from_word(word) for word in read_hex(folder / "desc.hex")]
    beats = [Beat.from_word(word) for word in read_hex(folder / "in.hex")]
    lines = case_lines(run(descriptors, beats))
    mismatches = []
    for name, expected in lines.items():
        found = (folder / name).read_text().split()
        if found != expected:
            mismatches.append(name)
    return mismatches


def main(folders):
    if not folders:
        print("usage: prase_model.py CASE_FOLDER...", file=sys.stderr)
        return 2
    failed = 0
    for folder in folders:
        mismatches = check_case(folder)
        print(f"{folder}: {'mismatch in ' + ', '.join(mismatches) if mismatches else 'matches the model'}")
        failed += bool(mismatches)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
