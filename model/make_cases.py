#!/usr/bin/env python3
"""Generates the Prase-CHE case folders in tests/cases with the reference model."""

import argparse
import cmath
import math
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import prase_model as pm  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASE_FILES = ("count.hex", "desc.hex", "in.hex", "out.hex", "res.hex", "drop.hex")
SYMBOL_RATE = 14000


@dataclass
class Channel:
    snr_db: float = 20.0
    offset: float = 0.0
    rate: float = 0.0
    amplitude: float = 600.0
    phase: float = 0.0


def uplink_pilots(t):
    return t % 7 == 3


def no_pilots(t):
    return False


def pilot_symbol(symbol):
    return lambda t: t == symbol


@dataclass
class Truth:
    label: str
    desc: pm.Descriptor
    channel: Channel
    bits: list


@dataclass
class Case:
    name: str
    seed: int
    descriptors: list = field(default_factory=list)
    beats: list = field(default_factory=list)
    truth: dict = field(default_factory=dict)
    runs: list = field(default_factory=list)
    drops: list = field(default_factory=list)
    junk_tags: bool = False
    keep_truth: bool = False

    def __post_init__(self):
        self.rng = random.Random(self.seed)

    def commit(self, desc):
        assert desc.accepted(), desc
        self.descriptors.append(desc)

    def send(self, beats):
        self.beats.extend(beats)

    def window(self, desc, channel, pilots=uplink_pilots, label=""):
        """Commit a descriptor and send its window as the front end would."""
        self.commit(desc)
        elements, bits = synthesize(self.rng, desc, channel, pilots)
        self.send(self.beats_of(desc, elements))
        self.expect_run(desc.tag)
        self.truth[desc.tag] = Truth(label, desc, channel, bits)

    def crafted(self, desc, elements, label=""):
        self.commit(desc)
        self.send(self.beats_of(desc, elements))
        self.expect_run(desc.tag)
        self.truth[desc.tag] = Truth(label, desc, None, None)

    def expect_run(self, tag):
        self.runs.append(tag)

    def expect_drop(self, cause, tag):
        self.drops.append(pm.Drop(cause, tag))

    def beats_of(self, desc, elements, tag=None):
        tag = desc.tag if tag is None else tag
        beats = []
        for index in range(desc.beats):
            data, pilot = [], 0
            for k in range(pm.SLOTS):
                e = pm.SLOTS * index + k
                element = elements[e] if e < len(elements) else self.junk()
                data.append((element.i, element.q))
                pilot |= int(element.pilot) << k
            beat_tag = tag if index == 0 or not self.junk_tags else self.rng.randrange(256)
            beats.append(pm.Beat(index == 0, index == desc.beats - 1, beat_tag, pilot, tuple(data)))
        return beats

    def junk(self):
        return pm.Element(self.rng.randint(-2048, 2047), self.rng.randint(-2048, 2047),
                          self.rng.random() < 0.5)

    def stray(self, count, last=False):
        beats = []
        for index in range(count):
            elements = [self.junk() for _ in range(pm.SLOTS)]
            pilot = sum(int(element.pilot) << k for k, element in enumerate(elements))
            beats.append(pm.Beat(False, last and index == count - 1, self.rng.randrange(256), pilot,
                                 tuple((element.i, element.q) for element in elements)))
        return beats

    def synthesize(self, desc, channel, pilots=uplink_pilots):
        return synthesize(self.rng, desc, channel, pilots)


# Channel

def quantize(value):
    return max(-2048, min(2047, round(value)))


def synthesize(rng, desc, channel, pilots):
    sigma = channel.amplitude / math.sqrt(2 * 10 ** (channel.snr_db / 10))
    elements, bits = [], []
    for e in range(desc.length):
        t = (e // desc.tones) // desc.span
        turns = channel.phase + channel.offset * t + 0.5 * channel.rate * t * t
        gain = channel.amplitude * cmath.exp(2j * math.pi * turns)
        if pilots(t):
            symbol, sent = 1, None
        elif desc.bpsk:
            sent = (rng.getrandbits(1),)
            symbol = 1 - 2 * sent[0]
        else:
            sent = (rng.getrandbits(1), rng.getrandbits(1))
            symbol = complex(1 - 2 * sent[0], 1 - 2 * sent[1]) / math.sqrt(2)
        y = gain * symbol + complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
        elements.append(pm.Element(quantize(y.real), quantize(y.imag), sent is None))
        bits.append(sent)
    return elements, bits


def llr_shift_for(amplitude, bpsk):
    """Shift that puts a clean LLR near 48 (QPSK) or 64 (BPSK)."""
    clean = amplitude * amplitude * (1 if bpsk else math.sqrt(0.5))
    shift = round(math.log2(clean / (64 if bpsk else 48))) - 8
    return max(0, min(15, shift))


def ideal_ber(snr_db, bpsk):
    snr = 10 ** (snr_db / 10)
    return 0.5 * math.erfc(math.sqrt(snr if bpsk else snr / 2))


def window_desc(length, tones, tag, channel, span=1, bpsk=False, iterations=4, llr_shift=None):
    if llr_shift is None:
        llr_shift = llr_shift_for(channel.amplitude, bpsk)
    return pm.Descriptor(length, tones, span, bpsk, iterations, llr_shift, tag & 0xFF)


# Cases

def sustained():
    case = Case("sustained", 11)
    settings = (
        (1, 20, 0.004, 0.0, 700),
        (2, 12, -0.011, 3e-6, 550),
        (4, 8, 0.017, -5e-6, 600),
        (6, 16, -0.002, 1e-5, 800),
        (1, 25, 0.024, -1.5e-6, 500),
    )
    for index, (span, snr, offset, rate, amplitude) in enumerate(settings):
        channel = Channel(snr, offset, rate, amplitude, case.rng.random())
        case.window(window_desc(2048, 12, 0x20 + index, channel, span=span), channel,
                    label=f"12 tones x{span}")
    return case


def narrow():
    case = Case("narrow", 12)
    windows = (
        (256, 1, 1, True, Channel(10, 0.006, 1e-6, 600)),
        (768, 3, 1, False, Channel(15, -0.009, 0.0, 650)),
        (1536, 6, 1, False, Channel(12, 0.013, -2e-6, 600)),
        (600, 6, 2, False, Channel(18, -0.004, 0.0, 700)),
        (200, 1, 1, False, Channel(15, 0.003, 0.0, 600)),
    )
    for index, (length, tones, span, bpsk, channel) in enumerate(windows):
        channel.phase = case.rng.random()
        case.window(window_desc(length, tones, 0x40 + index, channel, span=span, bpsk=bpsk), channel,
                    label=f"{tones} tone{'s' if tones > 1 else ''} x{span} {'BPSK' if bpsk else 'QPSK'}")
    return case


def short():
    case = Case("short", 13)
    windows = (
        (1, 12, 1, False, 4, pilot_symbol(0)),
        (5, 1, 1, True, 4, uplink_pilots),
        (13, 12, 1, False, 4, pilot_symbol(0)),
        (250, 3, 1, False, 4, uplink_pilots),
        (2047, 12, 4, False, 4, uplink_pilots),
        (402, 6, 1, False, 1, uplink_pilots),
        (402, 6, 1, False, 2, uplink_pilots),
    )
    for index, (length, tones, span, bpsk, iterations, pilots) in enumerate(windows):
        channel = Channel(15, 0.005 * (index - 3), 0.0, 600, case.rng.random())
        desc = window_desc(length, tones, 0x60 + index, channel, span=span, bpsk=bpsk, iterations=iterations)
        case.window(desc, channel, pilots, label=f"L={length} K={iterations}")
    return case


def markers():
    case = Case("markers", 14)
    case.junk_tags = True
    channel = Channel(15, 0.008, 0.0, 600)

    def desc(tag, length=168, tones=12):
        return window_desc(length, tones, tag, channel, iterations=2)

    def good(tag, length=168, tones=12, pilots=uplink_pilots):
        case.window(desc(tag, length, tones), channel, pilots, label="good")

    def beats(tag, length=168, in_tag=None):
        d = desc(tag, length)
        elements, _ = case.synthesize(d, channel)
        return d, case.beats_of(d, elements, in_tag)

    # stray beats ahead of the first window
    case.commit(desc(0xFD))
    case.send(case.stray(3, last=True))
    case.descriptors.pop()
    good(0xFD)

    # missing in_last, then a late in_last beat
    d, window = beats(0xFE)
    case.commit(d)
    final = window[-1]
    case.send(window[:-1] + [pm.Beat(final.first, False, final.tag, final.pilot, final.data)])
    case.send(case.stray(1, last=True))
    case.expect_drop(pm.MISSING_LAST, 0xFE)
    good(0xFF)

    # early in_last, rest of the window follows
    d, window = beats(0x00)
    case.commit(d)
    early = window[10]
    window[10] = pm.Beat(early.first, True, early.tag, early.pilot, early.data)
    case.send(window)
    case.expect_drop(pm.EARLY_LAST, 0x00)
    good(0x01)

    # second in_first cuts a window short
    d, window = beats(0x02)
    case.commit(d)
    case.send(window[:20])
    case.expect_drop(pm.SECOND_FIRST, 0x02)
    good(0x03)

    # a repeated window is behind its descriptor
    d, window = beats(0x04, in_tag=0x03)
    case.send(window)
    case.expect_drop(pm.TAG_BEHIND, 0x03)
    good(0x04)

    # a window that never came, so the next one is ahead
    case.commit(desc(0x05))
    case.expect_drop(pm.TAG_AHEAD, 0x05)
    good(0x06)

    # one-beat windows
    good(0x07, length=3, tones=1, pilots=pilot_symbol(0))
    d, window = beats(0x08, length=8)
    case.commit(d)
    window[0] = pm.Beat(True, True, 0x08, window[0].pilot, window[0].data)
    case.send(window)
    case.expect_drop(pm.EARLY_LAST, 0x08)
    d, window = beats(0x09, length=4)
    case.commit(d)
    case.send([pm.Beat(True, False, 0x09, window[0].pilot, window[0].data)])
    case.expect_drop(pm.MISSING_LAST, 0x09)
    good(0x0A)

    # two lost windows, then exactly half a turn of tags behind
    case.commit(desc(0x0B))
    case.commit(desc(0x0C))
    case.expect_drop(pm.TAG_AHEAD, 0x0B)
    case.expect_drop(pm.TAG_AHEAD, 0x0C)
    good(0x0D)
    d, window = beats(0x0E, in_tag=0x8E)
    case.send(window)
    case.expect_drop(pm.TAG_BEHIND, 0x8E)
    good(0x0E)
    return case


def nopilot():
    case = Case("nopilot", 15)
    channel = Channel(15, 0.003, 0.0, 600, case.rng.random())
    case.window(window_desc(240, 12, 0x80, channel), channel, no_pilots, label="no pilots")
    case.window(window_desc(480, 12, 0x81, channel, span=2), channel, pilot_symbol(3),
                label="pilots in symbol 3")
    single = Channel(15, 0.002, 0.0, 600, case.rng.random())
    case.window(window_desc(100, 1, 0x82, single, bpsk=True), single, pilot_symbol(50),
                label="one pilot element")
    return case


def saturation():
    case = Case("saturation", 16)
    rng = case.rng

    # full scale, clipped at the converter
    loud = Channel(30, 0.01, 0.0, 2600, rng.random())
    case.window(window_desc(96, 12, 0xA0, loud, iterations=2, llr_shift=0), loud, pilot_symbol(0),
                label="full scale, clipped")

    # one pilot element, data pinned at full scale, LLRs shifted down to
    # about one count so that the decision-directed estimates blow up
    elements = [pm.Element(2047, 0, True)]
    for e in range(1, 2048):
        group = e // 12
        if group in (40, 41, 90):
            elements.append(pm.Element(0, 0))
        elif group % 5 == 3:
            elements.append(pm.Element(rng.choice((-2048, 2047)), rng.choice((-2048, 2047))))
        else:
            elements.append(pm.Element(-2048, -2048))
    desc = pm.Descriptor(2048, 12, 1, False, 2, 15, 0xA1)
    case.crafted(desc, elements, label="weak posteriors")

    desc = pm.Descriptor(600, 12, 1, True, 2, 15, 0xA2)
    elements = [pm.Element(2047, 0, True) for _ in range(12)]
    elements += [pm.Element(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(588)]
    case.crafted(desc, elements, label="weak posteriors, BPSK")

    # steep phase ramps, up in the first half of the window and down in the second
    desc = pm.Descriptor(256, 1, 8, False, 1, 0, 0xA3)
    elements = []
    turns = 0.0
    for g in range(256):
        turns += 0.45 if g < 128 else -0.45
        y = 2000 * cmath.exp(2j * math.pi * turns)
        elements.append(pm.Element(quantize(y.real), quantize(y.imag), True))
    case.crafted(desc, elements, label="phase ramps")

    fast = Channel(40, 0.1, 0.0, 1500, rng.random())
    desc = window_desc(64, 1, 0xA4, fast, iterations=1)
    case.window(desc, fast, lambda t: True, label="0.1 turn a symbol")

    desc = pm.Descriptor(48, 12, 1, False, 2, 0, 0xA5)
    case.crafted(desc, [pm.Element(0, 0, e < 12) for e in range(48)], label="all zero")
    return case


def rate():
    """Full windows whose Doppler rate spans the rate's range, with the truth for a judge."""
    case = Case("rate", 17)
    case.keep_truth = True
    rng = case.rng
    rates = (3221, -6442, 9663, 12885, -16106, 19327, 22548, 25770, -28991, 32212, 32767, -32767)
    for index, r in enumerate(rates):
        span = 1 + index % 3
        bpsk = index % 4 == 1
        amplitude = rng.uniform(400, 1200)
        snr = rng.uniform(16, 24)
        offset = rng.uniform(-0.006, 0.006)
        curve = r / 2 ** 28
        # The shift leaves a clean symbol's LLR at 48 to 95 (QPSK) or 64 to
        # 127 (BPSK), so that its posterior sits at the clamp. A posterior
        # below the clamp scales the fitted amplitude against the SNR's
        # decisions, and out_snr would then read low whatever the rate.
        clean = amplitude * amplitude * (1 if bpsk else math.sqrt(0.5))
        shift = max(0, min(15, math.floor(math.log2(clean / (64 if bpsk else 48))) - 8))
        desc = window_desc(2048, 12, 0xC0 + index, Channel(amplitude=amplitude), span=span, bpsk=bpsk,
                           llr_shift=shift)
        # The channel's phase is offset*t + (r/2)*(t - T/2)^2 turns, so the
        # synthesis takes the rate's linear part into its offset.
        channel = Channel(snr, offset - curve * desc.symbols / 2, curve, amplitude, rng.random())
        case.window(desc, channel, label=f"r {r} x{span} {'BPSK' if bpsk else 'QPSK'}")
    return case


# The rate's clamp is reached when 32*|w_b - w_a| / T reaches 2^15, that is
# when trunc(|w_b - w_a| / 1024) reaches T. Each window below is meant to
# land at a given value of that quotient (T for the clamp's first span of
# 1,024 slope units, T - 1 just under it), with |w_b - w_a| aimed at a
# given distance from 1024*T; the quantized ramps land within 70 units of
# it, and the builder checks the quotient that each window reaches. The rate
# divider compares that quotient, its dividend's top, with T, and the first
# four windows hold the two equal.
# (symbols T, sign of w_b - w_a, aimed distance of |w_b - w_a| from 1024*T)
RATE_BOUND_WINDOWS = ((256, 1, 765), (256, -1, 700), (128, 1, 890), (32, -1, 990), (256, 1, -200))


def half_slopes(desc, elements):
    """The last pass's half-window slopes w_a and w_b, as the model's solve sees them."""
    seen = []
    solve = pm.solve

    def recording(stream):
        seen.append((pm.line_fit(stream.half_a), pm.line_fit(stream.half_b)))
        return solve(stream)

    pm.solve = recording
    try:
        run = pm.run_window(desc, elements)
    finally:
        pm.solve = solve
    return seen[-1], run.result


def rate_bound():
    """Pilot-only phase ramps whose slope difference puts the rate at the edge of its clamp."""
    case = Case("rate_bound", 18)
    for index, (symbols, sign, distance) in enumerate(RATE_BOUND_WINDOWS):
        # One pilot a symbol at full amplitude, its phase falling in the
        # first half of the window and rising in the second (or the other
        # way round), so that w_b - w_a is sign*(1024*T + distance) in the
        # fit's units of 2^-24 turn a symbol.
        turns = sign * (1024 * symbols + distance) / 2 ** 24
        middle = symbols // 2
        elements = []
        for t in range(symbols):
            y = 2000 * cmath.exp(2j * math.pi * (0.1 + turns / 2 * abs(t - (middle - 0.5))))
            elements.append(pm.Element(quantize(y.real), quantize(y.imag), True))
        desc = pm.Descriptor(symbols, 1, 1, False, 1, 0, 0xD0 + index)
        (w_a, w_b), result = half_slopes(desc, elements)
        reached = abs(w_b - w_a) // 1024
        meant = symbols if distance >= 0 else symbols - 1
        if w_a is None or w_b is None or reached != meant or (w_b > w_a) != (sign > 0):
            raise SystemExit(f"rate_bound window {index}: w_a {w_a}, w_b {w_b}, trunc(|w_b - w_a| / 1024) "
                             f"{reached}, meant {meant} of sign {sign}")
        rate = sign * 32767 if distance >= 0 else pm.trunc_div(32 * (w_b - w_a), symbols)
        if result.rate != rate:
            raise SystemExit(f"rate_bound window {index}: rate {result.rate}, meant {rate}")
        case.crafted(desc, elements, label=f"w_b - w_a {w_b - w_a} over {symbols} symbols")
    return case


CASES = {builder.__name__: builder for builder in (sustained, narrow, short, markers, nopilot, saturation, rate,
                                                   rate_bound)}


# Truth of a judged case: every element's sent bits and every window's
# channel, which the decided bits and out_snr are compared with

def write_truth(case, folder):
    elements, windows = [], []
    for desc in case.descriptors:
        truth = case.truth[desc.tag]
        for sent in truth.bits:
            # 8 marks a pilot, else bit 0 is the I bit and bit 1 the Q bit
            elements.append(8 if sent is None else sum(bit << k for k, bit in enumerate(sent)))
        snr = round(256 * 10 ** (truth.channel.snr_db / 10))
        r = round(truth.channel.rate * 2 ** 28)
        windows.append(f"{desc.tag:02x}{snr:04x}{r & 0xFFFF:04x}")
    (folder / "bits.hex").write_text("".join(f"{value:x}\n" for value in elements))
    (folder / "channel.hex").write_text("".join(line + "\n" for line in windows))


# Summary

def ber(llrs, bits):
    errors = total = zeros = 0
    for llr, sent in zip(llrs, bits):
        if sent is None:
            continue
        for value, bit in zip(llr, sent):
            total += 1
            zeros += value == 0
            errors += value == 0 or (value < 0) != bool(bit)
    return errors, total, zeros


def snr_db(snr):
    return "inf" if snr == 65535 else ("-" if snr == 0 else f"{10 * math.log10(snr / 256):.1f}")


def summarize(case, expected):
    lines = [f"{case.name}: {len(expected.descriptors)} descriptors, {len(expected.beats)} beats in, "
             f"{len(expected.out)} beats out, {len(expected.results)} results, {len(expected.drops)} drops"]
    header = (f"  {'tag':>4} {'window':<26} {'L':>5} {'K':>2} {'SNR in':>7} {'est':>6} "
              f"{'BER by iteration':<34} {'ideal':>7} {'offset true/est':>16} {'rate true/est':>14}")
    lines.append(header)
    for run in expected.runs:
        truth = case.truth.get(run.desc.tag)
        desc, result = run.desc, run.result
        label = truth.label if truth else "good"
        text = f"  {desc.tag:#04x} {label:<26} {desc.length:>5} {desc.iterations:>2}"
        if truth is None or truth.channel is None:
            offset = pm.wrap(result.offset, 16)
            lines.append(f"{text} {'':>7} {snr_db(result.snr):>6} {'':<34} {'':>7} "
                         f"{'':>7}/{offset:<8} {'':>6}/{result.rate:<7}")
            continue
        channel = truth.channel
        rates = []
        for iteration in run.iterations:
            errors, total, _ = ber(iteration.llrs, truth.bits)
            rates.append(errors / total if total else float("nan"))
        _, total, zeros = ber(run.iterations[-1].llrs, truth.bits)
        symbols = desc.symbols
        true_offset = (channel.offset + channel.rate * (symbols - 1) / 2) * 2 ** 20
        true_rate = channel.rate * 2 ** 28
        by_iteration = " ".join(f"{rate:.4f}" for rate in rates)
        if zeros:
            by_iteration += f" ({zeros}/{total} zero)"
        lines.append(f"{text} {channel.snr_db:>6.0f}  {snr_db(result.snr):>6} {by_iteration:<34} "
                     f"{ideal_ber(channel.snr_db, desc.bpsk):>7.4f} {true_offset:>7.0f}/{pm.wrap(result.offset, 16):<8} "
                     f"{true_rate:>6.0f}/{pm.wrap(result.rate, 16):<7}")
    reached = sorted(pm.saturations)
    lines.append("  clamps reached: " + (", ".join(f"{name} {pm.saturations[name]}" for name in reached) or "none"))
    return "\n".join(lines)


def generate(builder, out):
    case = builder()
    pm.saturations.clear()
    expected = pm.run(case.descriptors, case.beats)

    ran = [run.desc.tag for run in expected.runs]
    if ran != case.runs or expected.drops != case.drops:
        raise SystemExit(f"{case.name}: the writer model ran {ran} and dropped {expected.drops}, "
                         f"the case meant {case.runs} and {case.drops}")

    folder = out / case.name
    folder.mkdir(parents=True, exist_ok=True)
    for name in CASE_FILES:
        (folder / name).unlink(missing_ok=True)
    pm.write_case(folder, expected)
    if case.keep_truth:
        write_truth(case, folder)
    summary = summarize(case, expected)

    mismatches = pm.check_case(folder)
    if mismatches:
        raise SystemExit(f"{case.name}: the files read back differ in {', '.join(mismatches)}")
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("cases", nargs="*", metavar="CASE", help=", ".join(CASES))
    args = parser.parse_args()
    unknown = set(args.cases) - set(CASES)
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")
    for name in args.cases or CASES:
        print(generate(CASES[name], args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
