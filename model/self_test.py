#!/usr/bin/env python3
# ------------------------------------------------------------------
# self_test.py
# Checks of the reference model against known signals
# ------------------------------------------------------------------

import argparse
import math
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
sys.dont_write_bytecode = True

import correlator  # noqa: E402
import gold_code  # noqa: E402
import stream  # noqa: E402

PRN1_FIRST_CHIPS = 0o1440
TRUTH = stream.Satellite(prn=1, chip=611, fraction=300, step=stream.hertz(2750), carrier_to_noise=45)
EPOCH = 3
CHIP_OFFSETS = [offset / 2 for offset in range(-12, 13)]
DOPPLER_OFFSETS = [-1500, -1000, -500, 0, 500, 1000, 1500]


def first_chips(prn):
    value = 0
    for chip in gold_code.prn_chips(prn)[:10]:
        value = value << 1 | int(chip)
    return value


def main():
    parser = argparse.ArgumentParser(description="Check the reference model on known signals.")
    parser.add_argument("--wrong-input", action="store_true",
                        help="check PRN 2 as if it were PRN 1 and search around a wrong satellite")
    arguments = parser.parse_args()
    failures = []

    def check(condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    # C/A code
    prn = 2 if arguments.wrong_input else 1
    chips = first_chips(prn)
    check(chips == PRN1_FIRST_CHIPS, f"PRN {prn} starts with octal {chips:o}, expected 1440")
    balanced = all(int(gold_code.prn_chips(number).sum()) == 512 for number in range(1, 33))
    check(balanced, "every PRN code holds 512 ones")

    # carrier table
    cosine = [round(3 * math.cos(2 * math.pi * (i + 0.5) / 32)) for i in range(32)]
    sine = [round(3 * math.sin(2 * math.pi * (i + 0.5) / 32)) for i in range(32)]
    check(cosine == correlator.COSINE and sine == correlator.SINE, "carrier table equals its formula")

    # vectorized and literal correlation agree
    snapshot = stream.Snapshot(5, [TRUTH])
    words = snapshot.epoch(EPOCH)
    word = TRUTH.candidate_word(0)
    step = correlator.carrier_step(word)
    phase = correlator.code_phase(word, EPOCH)
    prn_chips = gold_code.prn_chips(TRUTH.prn)
    noise_chips = gold_code.noise_chips(0x53)
    fast = correlator.correlate(words, step, phase, prn_chips, noise_chips)
    slow = correlator.correlate_literal(words, step, phase, prn_chips, noise_chips)
    check(fast == slow, f"vector and literal correlation agree {fast}")

    # search around the stated satellite
    stated = TRUTH
    if arguments.wrong_input:
        stated = stream.Satellite(TRUTH.prn, TRUTH.chip + 5, TRUTH.fraction,
                                  TRUTH.step + stream.hertz(1000), TRUTH.carrier_to_noise)
    stated_word = stated.candidate_word(0)
    best = None
    for chip_offset in CHIP_OFFSETS:
        for doppler in DOPPLER_OFFSETS:
            trial_step = correlator.carrier_step(stated_word) + stream.hertz(doppler)
            trial_word = stream.candidate_word(0, stated.prn, stated.chip, stated.fraction, trial_step)
            trial_phase = (correlator.code_phase(trial_word, EPOCH)
                           + int(chip_offset * correlator.CHIP_UNIT)) % correlator.PHASE_MODULUS
            sums = correlator.correlate(words, trial_step, trial_phase, prn_chips, noise_chips)
            power = correlator.power(sums[0], sums[1], 3)
            if best is None or power > best[0]:
                best = (power, chip_offset, doppler)
    noise = correlator.power(fast[2], fast[3], 3)
    check(best[1:] == (0, 0), f"prompt power peaks at chip offset {best[1]} and Doppler offset "
          f"{best[2]} Hz (power {best[0]}, noise code {noise})")
    check(best[0] > 10 * noise, "peak power is ten times the noise-code power")

    print(f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
