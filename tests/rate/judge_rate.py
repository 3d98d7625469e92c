#!/usr/bin/env python3
"""Judges a rate run's output against the channel that made its case."""

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import prase_model as pm  # noqa: E402

# At 16 dB and above the ideal bit error rate is below 2e-10 for QPSK and
# far lower for BPSK, so a run of some 40,000 bits should see none wrong.
WRONG_BITS = 0
SNR_TOLERANCE_DB = 1.0


def read_lines(path, digits):
    lines = Path(path).read_text().split()
    for line in lines:
        if len(line) != digits:
            raise SystemExit(f"{path}: '{line}' is not {digits} hex digits")
    return [int(line, 16) for line in lines]


def judge(case, dump):
    descriptors = [pm.Descriptor.from_word(word) for word in read_lines(case / "desc.hex", 8)]
    sent = read_lines(case / "bits.hex", 1)
    channels = read_lines(case / "channel.hex", 10)
    beats = [pm.OutBeat(bool(word >> 73 & 1), bool(word >> 72 & 1), word >> 64 & 0xFF, word & (2 ** 64 - 1))
             for word in read_lines(dump / "out.hex", 19)]
    results = read_lines(dump / "res.hex", 14)
    if len(channels) != len(descriptors) or len(results) != len(descriptors):
        print(f"FAIL: {len(descriptors)} windows in the case, {len(channels)} channels, {len(results)} results")
        return 1

    failed = 0
    total_wrong = total_bits = 0
    beat = element = 0
    print(f"{'tag':>4} {'r true/est':>14} {'SNR true/read':>14} {'wrong bits':>12}  verdict")
    for desc, channel, result in zip(descriptors, channels, results):
        # rows of element numbers, None in an empty slot
        rows = pm.pack_rows(desc, list(range(desc.length)))
        window_beats = beats[beat:beat + len(rows)]
        beat += len(rows)
        if len(window_beats) != len(rows) or window_beats[0].tag != desc.tag or result >> 48 != desc.tag:
            print(f"{desc.tag:#04x}: output beats or result missing or out of order")
            return 1
        wrong = bits = 0
        for row, out in zip(rows, window_beats):
            for k, number in enumerate(row.slots):
                if number is None:
                    continue
                truth = sent[element + number]
                if truth & 8:
                    continue
                l_i = pm.wrap(out.llr >> (16 * k), 8)
                l_q = pm.wrap(out.llr >> (16 * k + 8), 8)
                decided = [l_i] if desc.bpsk else [l_i, l_q]
                for index, value in enumerate(decided):
                    bits += 1
                    wrong += value == 0 or (value < 0) != bool(truth >> index & 1)
        element += desc.length

        true_snr = (channel >> 16) & 0xFFFF
        true_rate = pm.wrap(channel, 16)
        snr = (result >> 32) & 0xFFFF
        rate = pm.wrap(result >> 16, 16)
        true_db = 10 * math.log10(true_snr / 256)
        read_db = 10 * math.log10(snr / 256) if snr else -math.inf
        good = wrong <= WRONG_BITS and abs(read_db - true_db) <= SNR_TOLERANCE_DB
        failed += not good
        total_wrong += wrong
        total_bits += bits
        print(f"{desc.tag:#04x} {true_rate:>6}/{rate:<7} {true_db:>6.1f}/{read_db:<7.1f} {wrong:>5}/{bits:<6}  "
              f"{'pass' if good else 'FAIL'}")
    if beat != len(beats):
        print(f"{len(beats) - beat} output beats beyond the case's windows")
        return 1
    print(f"{total_wrong} of {total_bits} data bits wrong, {failed} of {len(descriptors)} windows failed "
          f"(at most {WRONG_BITS} wrong bits and {SNR_TOLERANCE_DB} dB of SNR error a window)")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", type=Path)
    parser.add_argument("dump", type=Path)
    args = parser.parse_args()
    status = judge(args.case, args.dump)
    print("RATE PASS" if status == 0 else "RATE FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
