#!/usr/bin/env python3
"""Writes the drive clamp's run under tests/cases/clamp."""

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from gen_cases import Case, Sample, bit_reverse  # noqa: E402

mm = gen_cases.mm

# rounded gain sums that every path must reach in I and in Q
REQUIRED_SUMS = (-2049, -2048, -2047, 2047, 2048)
FAR_SUM = 4096

# The lower and upper edge of the -2048 step: a gain total of exactly
# -2048 * 16384, and one unit below -2047 * 16384.
EDGE_TOTALS = (-2048 << 14, (-2047 << 14) - 1)

# unity taps with these gains put samples (a, +-1) and (+-1, b) on the
# edges of the rounding steps
EDGE_GAINS = [(16384, 0), (-16384, 0), (16384, 8192), (16384, 8193), (16384, -8191), (16384, -8193),
              (32767, 32767), (-32768, 16384)]
EDGE_VALUES = (-2048, -2047, -2046, -1025, -1024, -1023, 1023, 1024, 1025, 2046, 2047)

# With one part of the FIR output at -32768 and the other at +32767, these
# gains give the first part a rounded sum of 1, which a FIR saturating at
# -32767 would turn into 2.
SATURATION_GAINS = {0: (8192, -8193), 1: (8192, 8193)}
SATURATION_ANGLES = {0: 3 * math.pi / 4, 1: -math.pi / 4}
EXTREME_GAINS = [(-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768)] * 2


def impulse(a, b):
    beams = [(0, 0)] * 8
    beams[0] = (a, b)
    return beams


def peak(path, angle):
    """Full-scale beams whose bin on the path points along the angle."""
    k = bit_reverse(path)
    beams = []
    for n in range(8):
        phi = -2 * math.pi * k * n / 8 - angle
        beams.append((2047 if math.cos(phi) >= 0 else -2048, -2048 if math.sin(phi) >= 0 else 2047))
    return beams


def fir_output(history, taps, low=-32768):
    totals = [sum(h * x[part] for h, x in zip(taps, history)) for part in (0, 1)]
    return tuple(max(low, min(32767, (total + 8192) >> 14)) for total in totals)


def gain_totals(y, gain_i, gain_q):
    return y[0] * gain_i - y[1] * gain_q + 8192, y[0] * gain_q + y[1] * gain_i + 8192


class Reach:
    """What the run's samples reach on every path, before the drive clamp."""

    def __init__(self, taps):
        self.history = [[(0, 0)] * taps for _ in range(8)]
        self.sums = {(path, part): set() for path in range(8) for part in (0, 1)}
        self.edges = set()
        self.separated = set()

    def sample(self, beams, configs):
        for path, value in enumerate(mm.mix(beams)):
            history = self.history[path] = [value] + self.history[path][:-1]
            taps, gain_i, gain_q = configs[path]
            y = fir_output(history, taps)
            totals = gain_totals(y, gain_i, gain_q)
            for part, total in enumerate(totals):
                self.sums[path, part].add(total >> 14)
                if total in EDGE_TOTALS:
                    self.edges.add((part, total))

            # the drive shows which value the FIR saturated to
            other = gain_totals(fir_output(history, taps, low=-32767), gain_i, gain_q)
            if any(right >> 14 != wrong >> 14 and max(abs(right >> 14), abs(wrong >> 14)) <= 2047
                   for right, wrong in zip(totals, other)):
                self.separated.update((path, part) for part in (0, 1) if y[part] == -32768)

    def check(self):
        for (path, part), sums in self.sums.items():
            missing = [value for value in REQUIRED_SUMS if value not in sums]
            assert not missing, "path %d part %d never sums to %s" % (path, part, missing)
            assert min(sums) <= -FAR_SUM and max(sums) >= FAR_SUM, "path %d part %d stays near the limits" % (path, part)
        assert len(self.edges) == 2 * len(EDGE_TOTALS), "edges reached: %s" % sorted(self.edges)
        assert len(self.separated) == 16, "saturation shown on %s only" % sorted(self.separated)


def play(case, reach, index, configs, beams_list):
    case.load_dwell(index, configs)
    samples = [Sample(strobe=index)] + [Sample() for _ in range(9)]
    for beams in beams_list:
        reach.sample(beams, configs)
        samples += [Sample(beams=beams), Sample()]
    case.stream(samples)


def run_clamp(name):
    case = Case(name, 1111)
    reach = Reach(case.taps)
    unity = [16384] + [0] * (case.taps - 1)
    full = [32767] * case.taps

    # sums around both drive limits, each set of gains on every path
    values = [(a, sign) for sign in (1, -1) for a in EDGE_VALUES]
    values += [(sign, b) for sign in (1, -1) for b in EDGE_VALUES]
    values += [(a, a) for a in EDGE_VALUES] + [(a, -a - 1) for a in EDGE_VALUES]
    beams_list = [impulse(a, b) for a, b in dict.fromkeys(values)]
    for shift in range(8):
        configs = [(unity,) + EDGE_GAINS[(path + shift) % 8] for path in range(8)]
        play(case, reach, 1 + shift, configs, beams_list)

    # the FIR saturated at -32768 in I, then in Q, seen through small sums
    for part in (0, 1):
        beams_list = [peak(path, SATURATION_ANGLES[part]) for path in range(8) for _ in range(case.taps)]
        play(case, reach, 9 + part, [(full,) + SATURATION_GAINS[part]] * 8, beams_list)

    # the largest sums of either sign
    beams_list = [peak(path, SATURATION_ANGLES[0]) for path in range(8) for _ in range(case.taps)]
    play(case, reach, 11, [(full,) + gains for gains in EXTREME_GAINS], beams_list)

    reach.check()
    case.read(mm.TOP_OVERRUN)
    case.finish()


def main():
    gen_cases.HEADER = "// generated by tests/gen_clamp.py\n"
    run_clamp("clamp")
    print("wrote", os.path.join("tests", "cases", "clamp"))


if __name__ == "__main__":
    main()
