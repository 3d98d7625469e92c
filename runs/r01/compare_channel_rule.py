"""E-pass channel rules compared on the reference model (run r01).

Loads model/prase_model.py, replaces its channel selection with one of the
rules below, and prints the bit error rate after each iteration.
Run from the repository root: python3 runs/r01/compare_channel_rule.py RULE
"""

import math
import random
import sys
import types
from pathlib import Path

sys.path.insert(0, "model")
import make_cases  # noqa: E402

CHOSEN = """            if word.has_ref and first:
                h = (word.h_i, word.h_q)
            else:
                if row.symbol not in model:
                    model[row.symbol] = model_channel(fit, phases[row.symbol])
                h = model[row.symbol]"""

RULES = {
    # the group's own least-squares channel whenever it had a reference
    "own": CHOSEN.replace("word.has_ref and first", "word.has_ref"),
    # the model channel in every iteration
    "model": CHOSEN.replace("word.has_ref and first", "False"),
    # the group's own channel in the first iteration only (the specification's rule)
    "first": CHOSEN,
}


def model_with(rule):
    source = Path("model/prase_model.py").read_text()
    assert CHOSEN in source, "the model's channel selection has changed"
    module = types.ModuleType("prase_model_variant")
    exec(compile(source.replace(CHOSEN, RULES[rule]), "prase_model_variant", "exec"), module.__dict__)
    return module


def main(rule):
    model = model_with(rule)
    rng = random.Random(5)
    settings = ((12, False, 2048, (3, 6, 10)), (1, True, 256, (3, 6)), (1, False, 256, (6, 10)), (3, False, 768, (6,)))
    for tones, bpsk, length, levels in settings:
        for snr in levels:
            errors, total, estimates = [0] * 4, 0, []
            for _ in range(4):
                channel = make_cases.Channel(snr, rng.uniform(-0.015, 0.015), rng.uniform(-3e-6, 3e-6), 600, rng.random())
                desc = make_cases.window_desc(length, tones, 1, channel, bpsk=bpsk)
                desc = model.Descriptor(desc.length, desc.tones, desc.span, desc.bpsk, desc.iterations, desc.llr_shift, desc.tag)
                elements, bits = make_cases.synthesize(rng, desc, channel, make_cases.uplink_pilots)
                run = model.run_window(desc, [model.Element(item.i, item.q, item.pilot) for item in elements])
                for index, iteration in enumerate(run.iterations):
                    wrong, count, _ = make_cases.ber(iteration.llrs, bits)
                    errors[index] += wrong
                total += count
                estimates.append(10 * math.log10(max(run.result.snr, 1) / 256))
            rates = " ".join(f"{value / total:.4f}" for value in errors)
            print(f"{rule:6} {tones:2} tones {'BPSK' if bpsk else 'QPSK'} {snr:3} dB  BER {rates}  "
                  f"ideal {make_cases.ideal_ber(snr, bpsk):.4f}  SNR estimate {sum(estimates) / len(estimates):.1f} dB")


if __name__ == "__main__":
    main(sys.argv[1])
