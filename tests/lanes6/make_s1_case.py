#!/usr/bin/env python3
"""Writes the six-lane grade's S1 case (tests/cases/lanes6/s1) with the reference model."""

import argparse
import importlib
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

# Two full windows of each tone size, back to back, one group a symbol so
# that the phasor generator needs a new symbol with every one-row group.
WINDOWS = (
    (12, 2048, False, (8, 0.004, 0.0, 700), (14, -0.011, 3e-6, 700)),
    (6, 1536, False, (10, 0.013, -2e-6, 600), (18, -0.006, 0.0, 600)),
    (3, 768, False, (9, -0.009, 0.0, 650), (15, 0.017, -4e-6, 650)),
    (1, 256, True, (6, 0.006, 1e-6, 600), (12, -0.002, 0.0, 600)),
)


# Short last groups, back to back: 12-tone windows of 12k+5 and 12k+6
# elements, whose last group is one row with a second output beat in the
# paced last E pass, a one-row window, and 6-, 3- and 1-tone windows with a
# short last group or none.
SHORT_WINDOWS = (
    (12, 2045, False, (12, 0.008, 0.0, 700)),
    (12, 2046, False, (9, -0.012, 2e-6, 700)),
    (12, 5, False, (15, 0.003, 0.0, 650)),
    (12, 17, False, (11, -0.004, 0.0, 650)),
    (6, 1531, False, (13, 0.010, -1e-6, 600)),
    (6, 1535, False, (8, -0.007, 0.0, 600)),
    (6, 1, False, (16, 0.001, 0.0, 600)),
    (3, 767, False, (10, 0.015, 0.0, 650)),
    (1, 255, True, (7, -0.005, 1e-6, 600)),
    (1, 200, True, (12, 0.004, 0.0, 600)),
)


def s1(mc, name="s1", seed=61, windows=WINDOWS):
    case = mc.Case(name, seed)
    tag = 0x50
    for tones, length, bpsk, *channels in windows:
        for snr, offset, rate, amplitude in channels:
            channel = mc.Channel(snr, offset, rate, amplitude, case.rng.random())
            desc = mc.window_desc(length, tones, tag, channel, bpsk=bpsk)
            case.window(desc, channel, label=f"{tones} tone{'s' if tones > 1 else ''}, {length} elements")
            tag += 1
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", type=Path, default=ROOT / "build" / "prase_che_l4_eco" / "model",
                        help="folder of the model and its case generator (the second stepping's patched copy)")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases" / "lanes6")
    parser.add_argument("--short", action="store_true", help="write the case of short last groups, s1_short")
    args = parser.parse_args()

    if not (args.model / "prase_model.py").is_file() or not (args.model / "make_cases.py").is_file():
        raise SystemExit(f"{args.model}: no prase_model.py and make_cases.py (run make stepping-sources)")
    sys.dont_write_bytecode = True
    sys.path.insert(0, str(args.model.resolve()))
    mc = importlib.import_module("make_cases")

    if args.short:
        print(mc.generate(lambda: s1(mc, "s1_short", 62, SHORT_WINDOWS), args.out))
    else:
        print(mc.generate(lambda: s1(mc), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
