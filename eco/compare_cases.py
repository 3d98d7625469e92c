#!/usr/bin/env python3
"""Compares the second stepping's cases with the grade's: only pilot LLR pairs may change, and only to (0, 0)."""

import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import prase_model as pm  # noqa: E402

CASES = ("sustained", "narrow", "short", "markers", "nopilot", "saturation", "rate_bound")
SAME_FILES = ("count.hex", "desc.hex", "in.hex", "res.hex", "drop.hex")


def read_lines(path):
    if not path.is_file():
        raise SystemExit(f"{path}: missing")
    return path.read_text().split()


def pilot_slots(folder):
    """Pilot flag of each output slot, row by row, from the case's stimulus."""
    descriptors = [pm.Descriptor.from_word(int(word, 16)) for word in read_lines(folder / "desc.hex")]
    beats = [pm.Beat.from_word(int(word, 16)) for word in read_lines(folder / "in.hex")]
    writer = pm.InputWriter(descriptors)
    rows = []
    for beat in beats:
        for event in writer.take(beat):
            if isinstance(event, pm.Drop):
                continue
            desc, elements = event
            for row in pm.pack_rows(desc, elements):
                rows.append(tuple(element is not None and element.pilot for element in row.slots))
    return rows


def compare(name, locked, stepping):
    """Counts for one case, and a list of the differences that aren't allowed."""
    problems = []
    for file in SAME_FILES:
        old = read_lines(locked / file)
        new = read_lines(stepping / file)
        if old != new:
            line = next((n + 1 for n, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)) + 1)
            problems.append(f"{file} differs, first at line {line}")

    old = [int(word, 16) for word in read_lines(locked / "out.hex")]
    new = [int(word, 16) for word in read_lines(stepping / "out.hex")]
    if len(old) != len(new):
        problems.append(f"out.hex has {len(new)} beats against {len(old)}")
        return None, problems

    pilots = pilot_slots(locked)
    if len(pilots) != len(old):
        problems.append(f"the stimulus gives {len(pilots)} rows for {len(old)} output beats")
        return None, problems

    counts = {"pairs": 0, "pilot": 0, "erased": 0, "already": 0}
    for line, (before, after, flags) in enumerate(zip(old, new, pilots), start=1):
        if before >> 64 != after >> 64:
            problems.append(f"out.hex line {line}: markers or tag differ")
        for k, pilot in enumerate(flags):
            pair_before = (before >> (16 * k)) & 0xFFFF
            pair_after = (after >> (16 * k)) & 0xFFFF
            counts["pairs"] += 1
            if not pilot:
                if pair_before != pair_after:
                    problems.append(f"out.hex line {line} slot {k}: data pair {pair_before:04x} became {pair_after:04x}")
                continue
            counts["pilot"] += 1
            if pair_after != 0:
                problems.append(f"out.hex line {line} slot {k}: pilot pair {pair_after:04x}, not (0, 0)")
            elif pair_before == 0:
                counts["already"] += 1
            else:
                counts["erased"] += 1
    return counts, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("locked", type=Path, help="the grade's case folders")
    parser.add_argument("stepping", type=Path, help="the second stepping's case folders")
    args = parser.parse_args()

    failed = 0
    for name in CASES:
        counts, problems = compare(name, args.locked / name, args.stepping / name)
        if counts:
            print(f"{name:<11} {counts['pairs']:>6} pairs, {counts['pilot']:>5} pilot: "
                  f"{counts['erased']:>5} erased, {counts['already']:>4} already (0, 0); "
                  f"{len(problems)} other differences")
        else:
            print(f"{name:<11} not compared")
        for problem in problems[:10]:
            print(f"  {problem}")
        if len(problems) > 10:
            print(f"  and {len(problems) - 10} more")
        failed += bool(problems) or not counts
    print("CASES DIFFER ONLY IN PILOT PAIRS" if not failed else f"CASES DIFFER ELSEWHERE in {failed} of {len(CASES)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
