#!/usr/bin/env python3
"""Writes the first-pass case with the model in the folder given."""

import argparse
import sys
from pathlib import Path


def first_pass(mc):
    # One iteration, so that every LLR comes from the E pass that takes the
    # stored channel word. Each group holds data beside its pilots, and one
    # or three pilots give a group energy of 16129 or 48387, with bit 10 set.
    case = mc.Case("first_pass", 21)
    windows = (
        (64, 1, 2, False),
        (96, 3, 2, False),
        (64, 1, 2, True),
    )
    for index, (length, tones, span, bpsk) in enumerate(windows):
        channel = mc.Channel(20, 0.002 * (index + 1), 0.0, 900, case.rng.random())
        desc = mc.window_desc(length, tones, 0xD0 + index, channel, span=span, bpsk=bpsk, iterations=1)
        case.window(desc, channel, lambda t: t % 2 == 0, label=f"{tones} tone{'s' if tones > 1 else ''} x{span}")
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", type=Path, help="folder of prase_model.py and make_cases.py")
    parser.add_argument("out", type=Path, help="folder that receives first_pass/")
    args = parser.parse_args()
    sys.path.insert(0, str(args.model.resolve()))
    import make_cases as mc
    print(mc.generate(lambda: first_pass(mc), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
