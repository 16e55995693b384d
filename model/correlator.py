# ------------------------------------------------------------------
# correlator.py
# Lane correlation and statistics arithmetic
# ------------------------------------------------------------------

import numpy

import gold_code

EPOCH_GROUPS = 1023
GROUP_SAMPLES = 4
CHIP_UNIT = 1 << 32
PHASE_MODULUS = gold_code.CODE_LENGTH * CHIP_UNIT

COSINE = [3, 3, 3, 2, 2, 1, 1, 0, 0, -1, -1, -2, -2, -3, -3, -3,
          -3, -3, -3, -2, -2, -1, -1, 0, 0, 1, 1, 2, 2, 3, 3, 3]
SINE = [0, 1, 1, 2, 2, 3, 3, 3, 3, 3, 3, 2, 2, 1, 1, 0,
        0, -1, -1, -2, -2, -3, -3, -3, -3, -3, -3, -2, -2, -1, -1, 0]

COSINE_TABLE = numpy.array(COSINE, dtype=numpy.int64)
SINE_TABLE = numpy.array(SINE, dtype=numpy.int64)


# ------------------------------------------------------------------
# Integer helpers
# ------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# ------------------------------------------------------------------
# Candidate fields and code phase
# ------------------------------------------------------------------

def carrier_step(candidate_word):
    return signed(candidate_word, 26)


def code_step_delta(step):
    return (step * 10894) >> 24


def initial_code_phase(candidate_word):
    chip = (candidate_word >> 36) & 0x3FF
    fraction = (candidate_word >> 26) & 0x3FF
    return (chip * CHIP_UNIT + fraction * (1 << 22)) % PHASE_MODULUS


def code_phase(candidate_word, epoch):
    delta = code_step_delta(carrier_step(candidate_word))
    return (initial_code_phase(candidate_word) + epoch * 4092 * delta) % PHASE_MODULUS


def noise_floor_entry(candidate_word):
    prn = (candidate_word >> 46) & 31
    band = (candidate_word >> 23) & 7
    return (prn << 3) | band


# ------------------------------------------------------------------
# Sample decoding
# ------------------------------------------------------------------

def decode_groups(words):
    # I and Q of shape (groups, 4)
    words = numpy.asarray(words, dtype=numpy.int64)
    shifts = 4 * numpy.arange(GROUP_SAMPLES)
    nibbles = (words[:, None] >> shifts[None, :]) & 15
    in_phase = (1 + 2 * (nibbles & 1)) * (1 - 2 * ((nibbles >> 1) & 1))
    quadrature = (1 + 2 * ((nibbles >> 2) & 1)) * (1 - 2 * ((nibbles >> 3) & 1))
    return in_phase, quadrature


# ------------------------------------------------------------------
# Correlation of one service
# ------------------------------------------------------------------

def correlate(words, step, phase, prn_chips, noise_chips):
    in_phase, quadrature = decode_groups(words)
    groups = len(words)
    group_index = numpy.arange(groups, dtype=numpy.int64)[:, None]
    sample = numpy.arange(GROUP_SAMPLES, dtype=numpy.int64)[None, :]

    # carrier wipe-off
    carrier = (step * (4 * group_index + sample)) % CHIP_UNIT
    index = carrier >> 27
    mixed_a = in_phase * COSINE_TABLE[index] + quadrature * SINE_TABLE[index]
    mixed_b = quadrature * COSINE_TABLE[index] - in_phase * SINE_TABLE[index]

    # code wipe-off
    delta = code_step_delta(step)
    group_phase = (phase + group_index * (CHIP_UNIT + 4 * delta)) % PHASE_MODULUS
    chip = group_phase >> 32
    fraction = group_phase & (CHIP_UNIT - 1)
    offset = (fraction + sample * ((1 << 30) + delta)) >> 32
    chip_index = (chip + offset) % gold_code.CODE_LENGTH
    prompt_sign = 1 - 2 * prn_chips[chip_index]
    noise_sign = 1 - 2 * noise_chips[chip_index]

    sums = ((prompt_sign * mixed_a).sum(), (prompt_sign * mixed_b).sum(),
            (noise_sign * mixed_a).sum(), (noise_sign * mixed_b).sum())
    return tuple(signed(int(value), 24) for value in sums)


def correlate_literal(words, step, phase, prn_chips, noise_chips):
    # One group at a time, written as the NCO registers step.
    in_phase, quadrature = decode_groups(words)
    delta = code_step_delta(step)
    code_step = (1 << 30) + delta
    theta = 0
    chip = phase >> 32
    fraction = phase & (CHIP_UNIT - 1)
    sums = [0, 0, 0, 0]
    for group in range(len(words)):
        for k in range(GROUP_SAMPLES):
            index = ((theta + k * step) % CHIP_UNIT) >> 27
            i_value = int(in_phase[group, k])
            q_value = int(quadrature[group, k])
            mixed_a = i_value * COSINE[index] + q_value * SINE[index]
            mixed_b = q_value * COSINE[index] - i_value * SINE[index]
            offset = (fraction + k * code_step) >> 32
            chip_index = (chip + offset) % gold_code.CODE_LENGTH
            prompt = 1 - 2 * int(prn_chips[chip_index])
            noise = 1 - 2 * int(noise_chips[chip_index])
            sums[0] += prompt * mixed_a
            sums[1] += prompt * mixed_b
            sums[2] += noise * mixed_a
            sums[3] += noise * mixed_b
        theta = (theta + 4 * step) % CHIP_UNIT
        advance = fraction + 4 * delta
        chip = (chip + 1 + (advance >> 32)) % gold_code.CODE_LENGTH
        fraction = advance % CHIP_UNIT
    return tuple(signed(value, 24) for value in sums)


# ------------------------------------------------------------------
# Statistics
# ------------------------------------------------------------------

def power(first, second, shift):
    first = saturate(first >> shift, 16)
    second = saturate(second >> shift, 16)
    return first * first + second * second


def llr_update(llr, noise_floor, power_value, k1, k2):
    y = (llr << 8) - k2 * noise_floor
    return saturate((y + k1 * power_value) >> 8, 32)


def noise_floor_update(noise_floor, noise_power):
    return noise_floor + ((noise_power - noise_floor) >> 4)
