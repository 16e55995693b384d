# ------------------------------------------------------------------
# gold_code.py
# C/A Gold codes of the PRN table and the noise code
# ------------------------------------------------------------------

import functools

import numpy

CODE_LENGTH = 1023

PRN_TAPS = {
    1: (2, 6),   2: (3, 7),   3: (4, 8),   4: (5, 9),
    5: (1, 9),   6: (2, 10),  7: (1, 8),   8: (2, 9),
    9: (3, 10),  10: (2, 3),  11: (3, 4),  12: (5, 6),
    13: (6, 7),  14: (7, 8),  15: (8, 9),  16: (9, 10),
    17: (1, 4),  18: (2, 5),  19: (3, 6),  20: (4, 7),
    21: (5, 8),  22: (6, 9),  23: (1, 3),  24: (4, 6),
    25: (5, 7),  26: (6, 8),  27: (7, 9),  28: (8, 10),
    29: (1, 6),  30: (2, 7),  31: (3, 8),  32: (4, 9),
}


def register_stages(feedback_taps):
    state = [1] * 10
    rows = []
    for _ in range(CODE_LENGTH):
        rows.append(list(state))
        feedback = 0
        for tap in feedback_taps:
            feedback ^= state[tap - 1]
        state = [feedback] + state[:9]
    return numpy.array(rows, dtype=numpy.int64)


G1_STAGES = register_stages((3, 10))
G2_STAGES = register_stages((2, 3, 6, 8, 9, 10))


@functools.lru_cache(maxsize=None)
def gold_code(tap_a, tap_b):
    chips = G1_STAGES[:, 9] ^ G2_STAGES[:, tap_a - 1] ^ G2_STAGES[:, tap_b - 1]
    chips.flags.writeable = False
    return chips


def prn_taps(prn_field):
    prn = prn_field % 32
    return PRN_TAPS[32 if prn == 0 else prn]


def noise_taps(noise_code):
    taps = []
    for value in (noise_code & 15, (noise_code >> 4) & 15):
        taps.append(value if 1 <= value <= 10 else 1)
    return tuple(taps)


def prn_chips(prn_field):
    return gold_code(*prn_taps(prn_field))


def noise_chips(noise_code):
    return gold_code(*noise_taps(noise_code))
