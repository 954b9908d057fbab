#!/usr/bin/env python3
"""Sweep vectors for the top-level testbench, written to tests/cases/."""

import argparse
import cmath
import math
import random
import sys
from pathlib import Path

import rainy_avg_model as model

PL = 5
POINT_COUNT = 3
PULSE_COUNT = 4
FLOOR = 1000 * 1000 + 1
OUTLIER_K = 250
NOISE_RELATIVE = 0.002
NOISE_FLOOR = 2.0

START_GATE = model.TUSER_START | model.TUSER_GATE
START_ONLY = model.TUSER_START
GATE_ONLY = model.TUSER_GATE
IDLE = 0

# Pulses, counted through the sweep, that differ from a plain pulse of PL bins
PULSE_WITHOUT_GATED_START = 5
PULSE_ENDED_BY_GATE = 6
PULSE_WITH_LATE_GATED_BEAT = 8
PULSE_ENDED_BY_START = 10


def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def extended_gcd(a, b):
    if b == 0:
        return a, 1, 0
    g, x, y = extended_gcd(b, a % b)
    return g, y, x - (a // b) * y


class Generator:
    def __init__(self, seed, div_bits):
        self.rng = random.Random(seed)
        self.div_bits = div_bits
        self.ratios = {}
        for index in range(PL * POINT_COUNT):
            self.ratios[index] = [self.random_ratio(), self.random_ratio()]

    def random_ratio(self):
        magnitude = math.exp(self.rng.uniform(math.log(0.2), math.log(3.0)))
        return cmath.rect(magnitude, self.rng.uniform(-math.pi, math.pi))

    def random_reference(self, low=3000.0, high=20000.0):
        magnitude = math.exp(self.rng.uniform(math.log(low), math.log(high)))
        a = cmath.rect(magnitude, self.rng.uniform(-math.pi, math.pi))
        return clip16(a.real), clip16(a.imag)

    def noisy(self, value):
        sigma = NOISE_RELATIVE * abs(value) + NOISE_FLOOR
        return complex(value.real + self.rng.gauss(0, sigma), value.imag + self.rng.gauss(0, sigma))

    def test_sample(self, a, ratio):
        b = self.noisy(complex(*a) * ratio)
        if max(abs(b.real), abs(b.imag)) > 32000:
            raise ValueError(f"test sample {b} would clip")
        return clip16(b.real), clip16(b.imag)

    def reference_for(self, index, gain=1.0):
        largest = gain * max(abs(ratio) for ratio in self.ratios[index])
        return self.random_reference(high=min(20000.0, 28000.0 / largest))

    def normal_bin(self, index):
        a = self.reference_for(index)
        return a, self.test_sample(a, self.ratios[index][0]), self.test_sample(a, self.ratios[index][1])

    # Rounding ties
    def tie_beat(self, index, component, sign):
        """A reference and test sample whose ratio component ends exactly on a half LSB."""
        largest = max(3.5, *(abs(ratio) for ratio in self.ratios[index]))
        while True:
            a_i, a_q = self.random_reference(2000.0, 28000.0 / largest)
            m = a_i * a_i + a_q * a_q
            recip = model.reciprocal(m, self.div_bits)
            twos = (recip.Y & -recip.Y).bit_length() - 1
            odd = recip.Y >> twos
            if not 2 * 800 < odd < 2 * 12000:
                continue

            # N = +-2^(h-1-twos) makes N*Y / 2^h = +-odd / 2.
            target = sign << (recip.h - 1 - twos)
            g, u, v = extended_gcd(a_i, a_q) if component == 0 else extended_gcd(-a_q, a_i)
            if target % g:
                continue
            b_i, b_q = u * (target // g), v * (target // g)
            step_i, step_q = (a_q // g, -a_i // g) if component == 0 else (a_i // g, a_q // g)
            k = -round((b_i * step_i + b_q * step_q) / (step_i * step_i + step_q * step_q))
            b_i += k * step_i
            b_q += k * step_q
            if max(abs(b_i), abs(b_q)) > 32767:
                continue
            assert model.complex_product((a_i, a_q), (b_i, b_q))[component] == target
            return (a_i, a_q), (b_i, b_q)

    def exact_ratio(self, a, b):
        n_i, n_q = model.complex_product(a, b)
        m = a[0] * a[0] + a[1] * a[1]
        return complex(n_i, n_q) / m


def pack_tdata(sample):
    return model.pack_iq(*sample)


def build_sweep(generator):
    """Returns the beat triples, as (tuser, a, b1, b2) with IQ tuples."""
    unit = (4096, 0)
    rng = generator.rng

    # Bins that are not drawn at random, by (point, pulse, bin)
    crafted = {}

    tie_a, tie_b = generator.tie_beat(0, component=0, sign=1)
    crafted[(0, 0, 0)] = (tie_a, tie_b, generator.test_sample(tie_a, generator.ratios[0][1]))
    generator.ratios[0][0] = generator.exact_ratio(tie_a, tie_b)

    tie_a, tie_b = generator.tie_beat(6, component=1, sign=-1)
    crafted[(1, 0, 1)] = (tie_a, generator.test_sample(tie_a, generator.ratios[6][0]), tie_b)
    generator.ratios[6][1] = generator.exact_ratio(tie_a, tie_b)

    # Outlier test at its threshold, with a = 1.0 so that r = b exactly
    first = (1200, -700)
    generator.ratios[1][0] = complex(1408, -700) / 4096
    for pulse, b1 in enumerate([first,
                                (first[0] + OUTLIER_K, first[1]),
                                (first[0] + 3 * OUTLIER_K // 2, first[1])]):
        crafted[(0, pulse, 1)] = (unit, b1, generator.test_sample(unit, generator.ratios[1][1]))
    first = (-2500, 900)
    generator.ratios[2][0] = complex(*first) / 4096
    for pulse, b1 in enumerate([first, (first[0], first[1] - OUTLIER_K - 1)]):
        crafted[(0, pulse, 2)] = (unit, b1, generator.test_sample(unit, generator.ratios[2][1]))

    # Low-reference bins: a = 0, m one below FLOOR, m far below FLOOR
    crafted[(0, 0, 3)] = ((0, 0), (1500, -800), (-300, 2200))
    crafted[(1, 3, 2)] = ((1000, 0), (1300, 400), (900, -1000))
    crafted[(2, 2, 1)] = ((400, -300), (700, 100), (-200, 500))

    # m exactly at FLOOR is not a low-reference bin
    a = (1000, 1)
    crafted[(1, 1, 2)] = (a, generator.test_sample(a, generator.ratios[7][0]),
                          generator.test_sample(a, generator.ratios[7][1]))

    # A glitched first pulse that saturates
    a = (800, 700)
    crafted[(1, 0, 0)] = (a, (24000, -21000), generator.test_sample(a, generator.ratios[5][1]))

    # Outliers
    for place, lanes in [((0, 2, 4), (1,)), ((1, 1, 3), (0, 1)), ((2, 3, 2), (0,))]:
        point, _, bin_number = place
        index = point * PL + bin_number
        a = generator.reference_for(index, gain=1.3)
        samples = []
        for lane in (0, 1):
            ratio = generator.ratios[index][lane]
            if lane in lanes:
                ratio *= cmath.rect(1.3, 0.4)
            samples.append(generator.test_sample(a, ratio))
        crafted[place] = (a, *samples)

    def bin_samples(point, pulse, bin_number):
        key = (point, pulse, bin_number)
        if key in crafted:
            return crafted.pop(key)
        return generator.normal_bin(point * PL + bin_number)

    def idle_beat():
        return (IDLE, generator.random_reference(), generator.random_reference(),
                generator.random_reference())

    beats = [idle_beat(), idle_beat()]
    last_pulse = POINT_COUNT * PULSE_COUNT - 1
    for point in range(POINT_COUNT):
        for pulse in range(PULSE_COUNT):
            sweep_pulse = point * PULSE_COUNT + pulse
            bins = PL
            if sweep_pulse == PULSE_ENDED_BY_GATE:
                bins = PL - 2
            if sweep_pulse == PULSE_ENDED_BY_START:
                bins = PL - 1

            if sweep_pulse == PULSE_WITHOUT_GATED_START:
                beats.append((START_ONLY, *idle_beat()[1:]))
            for bin_number in range(bins):
                tuser = GATE_ONLY
                if bin_number == 0 and sweep_pulse != PULSE_WITHOUT_GATED_START:
                    tuser = START_GATE
                beats.append((tuser, *bin_samples(point, pulse, bin_number)))

            if sweep_pulse == PULSE_WITH_LATE_GATED_BEAT:
                beats.append((GATE_ONLY, *idle_beat()[1:]))
            if sweep_pulse not in (PULSE_ENDED_BY_START, last_pulse):
                for _ in range(rng.randint(1, 3)):
                    beats.append(idle_beat())

    assert not crafted, f"crafted bins not placed: {sorted(crafted)}"
    return beats


def tie_count(bins, floor, div_bits):
    ties = 0
    for _, a_tdata, b1_tdata, b2_tdata in bins:
        a = model.split_iq(a_tdata)
        m = a[0] * a[0] + a[1] * a[1]
        if m == 0 or m < floor:
            continue
        recip = model.reciprocal(m, div_bits)
        half = 1 << (recip.h - 1)
        for b_tdata in (b1_tdata, b2_tdata):
            for n in model.complex_product(a, model.split_iq(b_tdata)):
                ties += (n * recip.Y) % (1 << recip.h) == half
    return ties


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--div-bits", type=int, default=model.DIV_BITS)
    default_output = Path(__file__).resolve().parent.parent / "tests" / "cases"
    parser.add_argument("--output-dir", type=Path, default=default_output)
    arguments = parser.parse_args()

    generator = Generator(arguments.seed, arguments.div_bits)
    triples = build_sweep(generator)

    config = model.Config(PL, POINT_COUNT, PULSE_COUNT, FLOOR, OUTLIER_K, True)
    streams = [[(pack_tdata(triple[lane + 1]), triple[0]) for triple in triples]
               for lane in range(3)]
    result = model.run_sweep(*streams, config, arguments.div_bits)

    # The testbench feeds every triple, so the sweep must end on the last one.
    if not result.complete or result.consumed != [len(triples)] * 3:
        sys.exit(f"sweep took {result.consumed} of {len(triples)} triples")

    # Guard the cases the vectors are meant to hold
    bins = model.InputGate(config).run(streams).bins
    ties = tie_count(bins, FLOOR, arguments.div_bits)
    saturated = sum(r in (model.RATIO_MIN, model.RATIO_MAX)
                    for word in result.words_b1 + result.words_b2
                    for r in (word.sum_i, word.sum_q) if word.count == 1)
    at_threshold = result.words_b1[1]
    past_threshold = result.words_b1[2]
    if not (ties >= 2 and result.rejected and result.low_ref_bins >= 3 and saturated
            and (at_threshold.count, at_threshold.outlier) == (4, False)
            and (past_threshold.count, past_threshold.outlier) == (3, True)):
        sys.exit(f"vectors lost a case: ties {ties}, rejected {result.rejected}, "
                 f"low reference {result.low_ref_bins}, saturated {saturated}, "
                 f"threshold words {at_threshold} {past_threshold}")

    header = f"// Generated by model/make_vectors.py --seed {arguments.seed} --div-bits {arguments.div_bits}"
    arguments.output_dir.mkdir(parents=True, exist_ok=True)

    config_words = [
        (PL, "PL"),
        (POINT_COUNT, "POINT_COUNT"),
        (PULSE_COUNT, "PULSE_COUNT"),
        (FLOOR, "FLOOR"),
        (OUTLIER_K, "OUTLIER_K"),
        (1, "OUTLIER_ENABLE"),
        (len(triples), "beat triples"),
        (len(result.packet), "result words"),
        (result.align_errors, "ALIGN_ERRORS"),
        (result.low_ref_bins, "LOW_REF_BINS"),
        (result.rejected, "REJECTED"),
    ]
    lines = [header] + [f"{value:08x} // {name}" for value, name in config_words]
    (arguments.output_dir / "vectors_config.mem").write_text("\n".join(lines) + "\n")

    lines = [header]
    for tuser, a, b1, b2 in triples:
        fields = "".join(f"{tuser:01x}{pack_tdata(sample):08x}" for sample in (a, b1, b2))
        lines.append(fields)
    (arguments.output_dir / "vectors_beats.mem").write_text("\n".join(lines) + "\n")

    lines = [header] + [f"{word:016x}" for word in result.packet]
    (arguments.output_dir / "vectors_result.mem").write_text("\n".join(lines) + "\n")

    print(f"{len(triples)} triples, {len(result.packet)} result words, "
          f"{ties} rounding ties, {saturated} saturated sums, "
          f"ALIGN_ERRORS {result.align_errors}, LOW_REF_BINS {result.low_ref_bins}, "
          f"REJECTED {result.rejected}")


if __name__ == "__main__":
    main()
