# ------------------------------------------------------------------
# stream.py
# Snapshot sample synthesizer with 2-bit quantization
# ------------------------------------------------------------------

import dataclasses
import math

import numpy

import correlator
import gold_code

SAMPLE_RATE = 4.092e6
EPOCH_SAMPLES = correlator.EPOCH_GROUPS * correlator.GROUP_SAMPLES
JUNK_STREAM = 1 << 20


@dataclasses.dataclass(frozen=True)
class Satellite:
    prn: int
    chip: int
    fraction: int
    step: int
    carrier_to_noise: float

    def candidate_word(self, tag):
        return candidate_word(tag, self.prn, self.chip, self.fraction, self.step)


def candidate_word(tag, prn, chip, fraction, step):
    return ((tag & 0xFFF) << 52 | (prn & 0x3F) << 46 | (chip & 0x3FF) << 36
            | (fraction & 0x3FF) << 26 | (step & 0x3FFFFFF))


def amplitude(carrier_to_noise):
    # Complex noise power is 2 (unit variance in I and Q).
    return math.sqrt(2.0 * 10.0 ** (carrier_to_noise / 10.0) / SAMPLE_RATE)


def quantize(in_phase, quadrature):
    words = numpy.zeros(len(in_phase) // 4, dtype=numpy.int64)
    for k in range(4):
        i_value = in_phase[k::4]
        q_value = quadrature[k::4]
        nibble = ((numpy.abs(i_value) > 1.0).astype(numpy.int64)
                  | (i_value < 0).astype(numpy.int64) << 1
                  | (numpy.abs(q_value) > 1.0).astype(numpy.int64) << 2
                  | (q_value < 0).astype(numpy.int64) << 3)
        words |= nibble << (4 * k)
    return words


class Snapshot:
    def __init__(self, seed, satellites):
        self.seed = seed
        self.satellites = tuple(satellites)
        self.cache = {}

    def epoch(self, index):
        if index not in self.cache:
            self.cache[index] = self.build_epoch(index)
        return self.cache[index]

    def build_epoch(self, index):
        generator = numpy.random.default_rng([self.seed, index])
        in_phase = generator.standard_normal(EPOCH_SAMPLES)
        quadrature = generator.standard_normal(EPOCH_SAMPLES)
        sample = index * EPOCH_SAMPLES + numpy.arange(EPOCH_SAMPLES, dtype=numpy.int64)

        for satellite in self.satellites:
            word = satellite.candidate_word(0)
            step = correlator.carrier_step(word)
            delta = correlator.code_step_delta(step)
            phase = (correlator.initial_code_phase(word)
                     + sample * ((1 << 30) + delta)) % correlator.PHASE_MODULUS
            chips = gold_code.prn_chips(satellite.prn)[phase >> 32]
            angle = 2.0 * math.pi * ((step * sample) % correlator.CHIP_UNIT) / correlator.CHIP_UNIT
            level = amplitude(satellite.carrier_to_noise) * (1 - 2 * chips)
            in_phase += level * numpy.cos(angle)
            quadrature += level * numpy.sin(angle)

        return quantize(in_phase, quadrature)

    def junk(self, index, count):
        generator = numpy.random.default_rng([self.seed, JUNK_STREAM + index])
        samples = 4 * count
        return quantize(generator.standard_normal(samples), generator.standard_normal(samples))


def hertz(frequency):
    return round(frequency / SAMPLE_RATE * (1 << 32))


OPEN_SKY = (
    Satellite(prn=3, chip=100, fraction=0, step=hertz(-1200), carrier_to_noise=45),
    Satellite(prn=7, chip=500, fraction=300, step=hertz(2500), carrier_to_noise=38),
    Satellite(prn=12, chip=800, fraction=700, step=hertz(-3100), carrier_to_noise=35),
    Satellite(prn=19, chip=50, fraction=100, step=hertz(400), carrier_to_noise=32),
    Satellite(prn=24, chip=960, fraction=512, step=hertz(4200), carrier_to_noise=41),
)
