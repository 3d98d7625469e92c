#!/usr/bin/env python3
"""Self-test of the Prase-CHE reference model."""

import math
import random
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import prase_model as pm  # noqa: E402

GAIN = 1.646760258


def circular(difference, modulus=65536):
    return (difference + modulus // 2) % modulus - modulus // 2


# Integer helpers

def test_saturation_edges():
    assert pm.sat(32767, 16) == 32767
    assert pm.sat(32768, 16) == 32767
    assert pm.sat(-32767, 16) == -32767
    assert pm.sat(-32768, 16) == -32767
    assert pm.sat(128, 8) == 127 and pm.sat(-128, 8) == -127 and pm.sat(-127, 8) == -127
    assert pm.sat(1 << 23, 24) == (1 << 23) - 1 and pm.sat(-(1 << 23), 24) == -((1 << 23) - 1)
    assert pm.usat(-1, 15) == 0 and pm.usat(32767, 15) == 32767 and pm.usat(32768, 15) == 32767
    assert pm.usat(65535, 16) == 65535 and pm.usat(65536, 16) == 65535
    assert pm.clamp(2 * 127, 90) == 90 and pm.clamp(-2 * 46, 90) == -90 and pm.clamp(-2 * 45, 90) == -90
    assert pm.clamp(-2 * 64, 127) == -127


def test_rounding():
    assert pm.trunc_div(7, 2) == 3 and pm.trunc_div(-7, 2) == -3
    assert pm.trunc_div(7, -2) == -3 and pm.trunc_div(-7, -2) == 3
    assert pm.trunc_div(-1, 3) == 0
    assert -1 >> 12 == -1 and -4096 >> 12 == -1 and -4097 >> 12 == -2
    assert pm.wrap(0x8000, 16) == -32768 and pm.wrap(0xFFFF, 16) == -1 and pm.wrap(1 << 24, 24) == 0


def test_register_widths():
    assert pm.register((1 << 20) - 1, 21) == (1 << 20) - 1
    for value, width, signed in (((1 << 20), 21, True), (-(1 << 20) - 1, 21, True), (-1, 19, False)):
        try:
            pm.register(value, width, signed)
        except OverflowError:
            continue
        raise AssertionError(f"{value} passed as {width} bits")


# CORDIC

def test_angle_table():
    for j, step in enumerate(pm.ANGLE_STEPS):
        assert step == round(65536 * math.atan(2.0 ** -j) / (2 * math.pi))


# The rounded angle table alone leaves up to about 3.3 units of angle error in
# vectoring and 9 counts at a rotated amplitude of 16,468, so the limits below
# sit just above those.

def test_cordic_vector_known_values():
    # With y = 0 throughout, every step adds its angle.
    assert pm.cordic_vector(0, 0) == (sum(pm.ANGLE_STEPS), 0) == (18182, 0)

    for c_i, c_q, angle in ((1 << 22, 0, 0), (0, 1 << 22, 16384), (-(1 << 22), 0, 32768),
                            (0, -(1 << 22), 49152), (1 << 22, 1 << 22, 8192), (-(1 << 22), 1 << 22, 24576)):
        found, magnitude = pm.cordic_vector(c_i, c_q)
        assert abs(circular(found - angle)) <= 4, (c_i, c_q, found)
        assert abs(magnitude / (GAIN * math.hypot(c_i, c_q)) - 1) < 1e-4

    for k in range(256):
        theta = 2 * math.pi * (k + 0.37) / 256
        c_i, c_q = round(6e6 * math.cos(theta)), round(6e6 * math.sin(theta))
        found, magnitude = pm.cordic_vector(c_i, c_q)
        assert abs(circular(found - theta / (2 * math.pi) * 65536)) <= 4, (k, found)
        assert abs(magnitude / (GAIN * 6e6) - 1) < 1e-4


def test_cordic_vector_half_turn():
    for c_i, c_q in ((1234, -5678), (1, 0), (8000000, 3), (5, 8000000)):
        angle, magnitude = pm.cordic_vector(c_i, c_q)
        assert pm.cordic_vector(-c_i, -c_q) == ((angle + 32768) % 65536, magnitude)


def test_cordic_rotate_known_values():
    for angle in (0, 12345, -32768, 32767):
        assert pm.cordic_rotate(0, angle) == (0, 0)
    x, y = pm.cordic_rotate(32767, 0)
    assert x == 32767 and abs(y) <= 4

    for k in range(256):
        b = pm.wrap(k * 256 + 91, 16)
        x, y = pm.cordic_rotate(10000, b)
        theta = 2 * math.pi * b / 65536
        assert abs(x - GAIN * 10000 * math.cos(theta)) <= 12, (b, x)
        assert abs(y - GAIN * 10000 * math.sin(theta)) <= 12, (b, y)
        angle, _ = pm.cordic_vector(x, y)
        assert abs(circular(angle - b)) <= 8


# Estimate and solve

def fit_sums(points):
    sums = pm.FitSums()
    for t, u in points:
        sums.add(t, u)
    return sums


def test_line_fit_exact():
    assert pm.line_fit(fit_sums((t, 5 + 300 * t) for t in range(10))) == 256 * 300
    assert pm.line_fit(fit_sums((t, 1000 - 77 * t) for t in range(3, 21) for _ in range(2))) == -77 * 256
    assert pm.line_fit(fit_sums([(0, 0), (1, 1), (3, 1)])) == 73
    assert pm.line_fit(fit_sums([(0, 0), (1, -1), (3, -1)])) == -73


def test_line_fit_absent_and_saturated():
    assert pm.line_fit(fit_sums([(4, 100)])) is None
    assert pm.line_fit(fit_sums([(4, 100), (4, 300), (4, -20)])) is None
    assert pm.line_fit(pm.FitSums()) is None
    assert pm.line_fit(fit_sums([(0, 0), (1, 40000)])) == (1 << 23) - 1
    assert pm.line_fit(fit_sums([(0, 0), (1, -40000)])) == -((1 << 23) - 1)


def stream_of(symbols, turns_of, radius=4_000_000, q=64516):
    stream = pm.EstimateStream(symbols)
    for t in range(symbols):
        theta = 2 * math.pi * turns_of(t)
        stream.group(t, round(radius * math.cos(theta)), round(radius * math.sin(theta)), q)
    return stream


def test_solve_recovers_line():
    offset = 0.0123
    fit = pm.solve(stream_of(40, lambda t: 0.3 + offset * t))
    assert abs(fit.offset - offset * 2 ** 24) < 40, fit
    assert abs(fit.rate) < 40
    assert abs(circular(fit.phase - 0.3 * 2 ** 24, 1 << 24)) < 2000
    assert abs(fit.amplitude - 755 * GAIN * 4_000_000 / (16 * 64516)) <= 1
    assert abs(pm.window_offset(fit) - offset * 2 ** 20) < 3


def test_solve_recovers_rate():
    rate = 4e-5
    fit = pm.solve(stream_of(64, lambda t: 0.5 * rate * t * t))
    assert abs(fit.rate - rate * 2 ** 28) < 0.01 * rate * 2 ** 28, fit
    assert abs(fit.offset - rate * 63 / 2 * 2 ** 24) < 50


def test_unwrap_crosses_half_turn():
    fit = pm.solve(stream_of(30, lambda t: 0.45 + 0.04 * t))
    assert abs(fit.offset - 0.04 * 2 ** 24) < 100, fit


def test_groups_without_reference_or_sum():
    stream = pm.EstimateStream(8)
    word = stream.group(0, 0, 0, 0)
    assert (word.h_i, word.h_q, word.angle, word.has_ref) == (0, 0, 18182, False)
    word = stream.group(1, 0, 0, 16129)
    assert word.has_ref and (word.h_i, word.h_q) == (0, 0)
    assert stream.half_a.n == 0 and stream.energy == 0
    fit = pm.solve(stream)
    assert (fit.offset, fit.rate, fit.phase, fit.amplitude) == (0, 0, 0, 0)


def test_least_squares():
    assert pm.least_squares(508000, -1000, 64516) == (1007, -1)
    assert pm.least_squares(98304, -98304, 96) == (32767, -32767)
    assert pm.least_squares(5, 5, 0) == (0, 0)


# Phasor generator

def test_phasor_steps_match_formula():
    rng = random.Random(5)
    for _ in range(40):
        symbols = rng.randint(1, 256)
        middle = symbols // 2
        fit = pm.Fit(rng.randint(-(1 << 23) + 1, (1 << 23) - 1), rng.randint(-32767, 32767),
                     rng.randrange(1 << 24), rng.randrange(1 << 15), middle, 2, rng.randint(0, middle * middle))
        stepped = list(pm.phasor(fit, symbols))
        assert stepped == [pm.fitted_phase(fit, t) for t in range(symbols)]


def test_polynomial_meets_the_fitted_phases():
    # Phases on a parabola, as a Doppler rate gives them: over the
    # contributing groups the polynomial's mean must be the phases' mean.
    rng = random.Random(9)
    for _ in range(40):
        symbols = rng.randint(8, 256)
        stream = pm.EstimateStream(symbols)
        curve = rng.uniform(-6e-5, 6e-5)
        slope = rng.uniform(-0.006, 0.006)
        phases = {}
        for t in range(symbols):
            if rng.random() < 0.3:
                continue
            phases[t] = round(65536 * (slope * t + curve * (t - symbols / 2) ** 2))
            half = stream.half_b if t >= stream.middle else stream.half_a
            half.add(t, phases[t])
        fit = pm.solve(stream)
        assert fit.rate != 0
        whole = stream.half_a + stream.half_b
        assert 0 <= fit.level <= fit.middle ** 2
        # f is taken mod one turn, so compare the means mod one turn
        error = (sum(pm.polynomial(fit, t) for t in phases) - 8192 * whole.su) / whole.n
        error = (error + (1 << 28)) % (1 << 29) - (1 << 28)
        assert abs(error) <= 32 + abs(fit.rate), (symbols, fit, error)


def test_model_channel():
    fit = pm.Fit(0, 0, 1 << 22, 1000, 0, 1)
    x, y = pm.model_channel(fit, pm.fitted_phase(fit, 0))
    assert abs(x) <= 3 and abs(y - GAIN * 1000) <= 3
    fit = pm.Fit(0, 0, 1 << 23, 1000, 0, 1)
    x, y = pm.model_channel(fit, pm.fitted_phase(fit, 0))
    assert abs(x + GAIN * 1000) <= 3 and abs(y) <= 3


# E pass and SNR

def test_e_slot():
    element = pm.Element(100, -50)
    assert pm.e_slot(element, (300, 400), 0, False) == ((39, -127), (78, -90), (10000, -55000))
    assert pm.e_slot(element, (300, 400), 0, True) == ((39, 0), (78, 0), (10000, -55000))
    assert pm.e_slot(pm.Element(1, 0), (1, 0), 0, False)[0] == (0, 0)
    assert pm.e_slot(pm.Element(-1, 0), (1, 0), 0, False)[:2] == ((-1, 0), (-2, 0))
    assert pm.e_slot(pm.Element(2047, 0), (32767, 0), 0, True)[:2] == ((127, 0), (127, 0))


def test_snr():
    assert pm.error_terms(pm.Element(10, 20), (128, 0), (127, 0)) == (117 * 117 + 400, 500)
    assert pm.error_terms(pm.Element(-2048, 0), (32767, 32767), (90, -90)) == (32767 ** 2, 2048 ** 2)
    assert pm.decision(pm.Element(1, 1, True), (-5, -5), False) == (127, 0)
    assert pm.decision(pm.Element(1, 1), (0, -5), False) == (90, -90)
    assert pm.decision(pm.Element(1, 1), (-1, 7), True) == (-127, 0)
    assert pm.snr_ratio(0, 0) == 65535 and pm.snr_ratio(5, 0) == 65535
    assert pm.snr_ratio(100, 100) == 0 and pm.snr_ratio(50, 100) == 0
    assert pm.snr_ratio(1000, 10) == 25344
    assert pm.snr_ratio(10 ** 6, 1) == 65535


# Writer

def test_tag_serial_compare():
    assert pm.tag_order(0x10, 0x10) == 0
    assert pm.tag_order(0x11, 0x10) == 1
    assert pm.tag_order(0x00, 0xFF) == 1
    assert pm.tag_order(0x7F, 0x00) == 1
    assert pm.tag_order(0x80, 0x00) == -1
    assert pm.tag_order(0xFF, 0x00) == -1
    assert pm.tag_order(0x0F, 0x10) == -1
    assert pm.tag_order(0x8E, 0x0E) == -1


def beat(first=False, last=False, tag=0, value=100):
    return pm.Beat(first, last, tag, 0xF, ((value, 0),) * 4)


def writer_events(descriptors, beats):
    writer = pm.InputWriter(descriptors)
    events = []
    for item in beats:
        for event in writer.take(item):
            events.append(event if isinstance(event, pm.Drop) else ("run", event[0].tag, len(event[1])))
    return events


def test_writer_markers():
    def desc(tag, length=8):
        return pm.Descriptor(length, 12, tag=tag)

    assert writer_events([desc(1)], [beat(), beat(last=True), beat(True, tag=1), beat(last=True)]) == [("run", 1, 8)]
    assert writer_events([desc(1), desc(2)], [beat(True, tag=1), beat(), beat(last=True), beat(True, tag=2),
                                              beat(last=True)]) == [pm.Drop(pm.MISSING_LAST, 1), ("run", 2, 8)]
    assert writer_events([desc(1, 12), desc(2)], [beat(True, tag=1), beat(last=True), beat(last=True),
                                                  beat(True, tag=2), beat(last=True)]) == \
        [pm.Drop(pm.EARLY_LAST, 1), ("run", 2, 8)]
    assert writer_events([desc(1), desc(2)], [beat(True, tag=1), beat(True, tag=2), beat(last=True)]) == \
        [pm.Drop(pm.SECOND_FIRST, 1), ("run", 2, 8)]
    assert writer_events([desc(1)], [beat(True, tag=0), beat(last=True), beat(True, tag=1), beat(last=True)]) == \
        [pm.Drop(pm.TAG_BEHIND, 0), ("run", 1, 8)]
    assert writer_events([desc(1), desc(2), desc(3)], [beat(True, tag=3), beat(last=True)]) == \
        [pm.Drop(pm.TAG_AHEAD, 1), pm.Drop(pm.TAG_AHEAD, 2), ("run", 3, 8)]
    assert writer_events([desc(7, 3)], [beat(True, True, 7)]) == [("run", 7, 3)]
    assert writer_events([desc(7, 3)], [beat(True, False, 7)]) == [pm.Drop(pm.MISSING_LAST, 7)]
    assert writer_events([desc(7, 5)], [beat(True, True, 7)]) == [pm.Drop(pm.EARLY_LAST, 7)]


def test_writer_stalls_without_descriptor():
    for beats in ([beat()], [beat(True, tag=2)]):
        try:
            writer_events([], beats)
        except pm.StimulusStall:
            continue
        raise AssertionError("a beat with no descriptor left was taken")


# Rows and groups

def test_row_packing():
    def shape(length, tones, span=1):
        desc = pm.Descriptor(length, tones, span)
        elements = [pm.Element(e, -e) for e in range(length)]
        rows = pm.pack_rows(desc, elements)
        for row in rows:
            for k, element in enumerate(row.slots):
                assert element is None or element.i == row.first_element + k
        return [sum(element is not None for element in row.slots) for row in rows], rows

    counts, rows = shape(2048, 12)
    assert len(rows) == 512 and counts == [4] * 510 + [4, 4]
    assert rows[-1].group == 170 and rows[-1].symbol == 170
    counts, rows = shape(1536, 6)
    assert len(rows) == 512 and counts == [4, 2] * 256
    counts, rows = shape(768, 3, span=4)
    assert len(rows) == 256 and counts == [3] * 256 and rows[-1].symbol == 63
    counts, rows = shape(256, 1, span=8)
    assert len(rows) == 256 and counts == [1] * 256 and rows[9].symbol == 1
    assert shape(13, 12)[0] == [4, 4, 4, 1]
    assert shape(2047, 12)[0][-2:] == [4, 3]
    assert shape(9, 6)[0] == [4, 2, 3]
    assert shape(250, 3)[0] == [3] * 83 + [1]
    assert shape(1, 1)[0] == [1]


def test_descriptor_word():
    desc = pm.Descriptor(2048, 12, 1, False, 4, 0, 0x20)
    assert desc.word() == 0x200607FF
    desc = pm.Descriptor(600, 6, 2, True, 3, 5, 0xA2)
    assert pm.Descriptor.from_word(desc.word()) == desc
    assert desc.word() == 0xA22D2A57
    assert (desc.groups, desc.symbols, desc.beats) == (100, 50, 150)
    assert not pm.Descriptor(1537, 6).accepted() and pm.Descriptor(1536, 6).accepted()
    assert not pm.Descriptor(257, 1).accepted()


# Ports

def test_port_words():
    item = pm.Beat(True, False, 0xA5, 0b0101, ((1, -1), (-2048, 2047), (0, 0), (5, 6)))
    assert pm.Beat.from_word(item.word()) == item
    word = item.word()
    assert word >> 109 == 1 and (word >> 100) & 0xFF == 0xA5 and (word >> 96) & 0xF == 5
    assert word & 0xFFFFFF == 0xFFF001 and (word >> 24) & 0xFFFFFF == 0x7FF800
    assert pm.pack_llrs([(1, -1), (0, 0), (127, -127), (-1, 0)]) == 0x00FF_817F_0000_FF01
    assert pm.Result(0x12, -1, -2, 0x100).word() == 0x12_0100_FFFE_FFFF
    assert pm.Drop(5, 0x80).word() == 0x580


# Whole tracker

def test_one_row_window():
    desc = pm.Descriptor(4, 12, 1, False, 2, 4, 0x33)
    beats = [pm.Beat(True, True, 0x33, 0xF, ((1000, 0),) * 4)]
    expected = pm.run([desc], beats)
    # second iteration on the model channel: the rotation leaves h_q = 1, so Q reads -1
    assert [item.word() for item in expected.out] == [0x3_33_FF7F_FF7F_FF7F_FF7F]
    assert expected.results == [pm.Result(0x33, 0, 0, 65535)]
    assert expected.drops == []


def test_window_without_pilots():
    desc = pm.Descriptor(24, 12, 1, False, 3, 0, 0x01)
    rng = random.Random(3)
    data = [((rng.randint(-900, 900), rng.randint(-900, 900)),) for _ in range(24)]
    beats = [pm.Beat(index == 0, index == 5, 0x01, 0, tuple(data[4 * index + k][0] for k in range(4)))
             for index in range(6)]
    expected = pm.run([desc], beats)
    assert all(item.llr == 0 for item in expected.out) and len(expected.out) == 6
    assert expected.results == [pm.Result(0x01, 0, 0, 0)]


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_") and callable(test)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} of {len(tests)} model tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
