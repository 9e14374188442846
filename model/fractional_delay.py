"""Lagrange fractional-delay taps in Q2.14 and their error for each TAPS value.

The delay is mu samples beyond a bulk delay of (TAPS - 2) / 2, for mu from 0
to 1, which keeps the total delay within half a sample of the filter's centre.
Errors are the worst phase-delay and magnitude errors of the quantized taps
from DC to BAND times the sample rate.
"""

import argparse

import numpy as np

SCALE = 16384


def lagrange(taps, delay):
    h = np.ones(taps)
    for k in range(taps):
        for m in range(taps):
            if m != k:
                h[k] *= (delay - m) / (k - m)
    return h


def quantize(h):
    return np.clip(np.round(h * SCALE), -32768, 32767).astype(int)


def design(taps, mu):
    delay = (taps - 2) / 2 + mu
    return delay, quantize(lagrange(taps, delay))


def errors(taps, band, steps=65, points=256):
    omega = np.linspace(1e-3, 2 * np.pi * band, points)
    worst_delay = worst_gain = 0.0
    for mu in np.linspace(0.0, 1.0, steps):
        delay, h = design(taps, mu)
        response = np.exp(-1j * np.outer(omega, np.arange(taps))) @ (h / SCALE)
        phase_delay = -np.unwrap(np.angle(response)) / omega
        worst_delay = max(worst_delay, np.max(np.abs(phase_delay - delay)))
        worst_gain = max(worst_gain, np.max(np.abs(20 * np.log10(np.abs(response)))))
    return worst_delay, worst_gain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--band", type=float, default=0.25,
                        help="upper band edge as a fraction of the sample rate")
    args = parser.parse_args()

    print("band 0 to %.3f of the sample rate, delay mu = 0 to 1 sample" % args.band)
    print("%4s  %12s  %12s  %s" % ("taps", "delay error", "gain error", "taps for a half-sample delay"))
    for taps in (3, 4, 5, 6):
        worst_delay, worst_gain = errors(taps, args.band)
        _, h = design(taps, 0.5 if taps % 2 == 0 else 0.0)
        print("%4d  %8.4f smp  %8.4f dB  %s" % (taps, worst_delay, worst_gain, " ".join(str(v) for v in h)))


if __name__ == "__main__":
    main()
