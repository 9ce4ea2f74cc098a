#!/usr/bin/env python3
"""Capture and ACLR reference model.

Takes the 1,024 captured samples as (i, q) pairs of 12-bit signed integers
and returns the in-channel, lower adjacent and upper adjacent energies, as
the ACLR_* registers hold them after a measurement.
"""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from aclr_coeffs import CI, CR, H, TAPS  # noqa: E402

SAMPLES = 1024
STEP = 7
OUTPUTS = (SAMPLES - TAPS) // STEP + 1
SHIFT = 9
ENERGY_BITS = 40


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return top if value > top else (-top - 1 if value < -top - 1 else value)


def scale(value):
    """Round a filter output to nearest, half up, and saturate to 16 bits."""
    return sat((value + (1 << (SHIFT - 1))) >> SHIFT, 16)


def outputs(samples):
    """Yield (in-channel, lower, upper) filter outputs, each a complex int pair."""
    for m in range(OUTPUTS):
        window = samples[STEP * m:STEP * m + TAPS]
        in_re = in_im = 0
        up_re = up_im = 0
        lo_re = lo_im = 0
        for (x_re, x_im), h, c_re, c_im in zip(window, H, CR, CI):
            in_re += x_re * h
            in_im += x_im * h
            up_re += x_re * c_re - x_im * c_im
            up_im += x_re * c_im + x_im * c_re
            lo_re += x_re * c_re + x_im * c_im
            lo_im += x_im * c_re - x_re * c_im
        yield (in_re, in_im), (lo_re, lo_im), (up_re, up_im)


def energies(samples):
    """Return (in-channel, lower, upper) energies of 1,024 (i, q) samples."""
    if len(samples) != SAMPLES:
        raise ValueError("need %d samples, got %d" % (SAMPLES, len(samples)))
    for i, q in samples:
        if not (-2048 <= i < 2048 and -2048 <= q < 2048):
            raise ValueError("sample (%d, %d) is not 12-bit" % (i, q))
    totals = [0, 0, 0]
    for bands in outputs(samples):
        for band, (re, im) in enumerate(bands):
            totals[band] += scale(re) ** 2 + scale(im) ** 2
    for total in totals:
        assert total < (1 << ENERGY_BITS)
    return tuple(totals)


def tone(frequency_mhz, amplitude, phase=0.0, rate_mhz=15.36):
    """Complex tone, rounded to 12 bits."""
    step = 2.0 * math.pi * frequency_mhz / rate_mhz
    return [
        (
            int(math.floor(amplitude * math.cos(step * n + phase) + 0.5)),
            int(math.floor(amplitude * math.sin(step * n + phase) + 0.5)),
        )
        for n in range(SAMPLES)
    ]


def multitone(tones=43, spacing_mhz=0.1, peak=2000.0):
    """Carrier-like test signal: equal tones across +-2.1 MHz, fixed phases."""
    seed = 1
    phases = []
    for _ in range(tones):
        seed = (seed * 1103515245 + 12345) % (1 << 31)
        phases.append(2.0 * math.pi * seed / (1 << 31))
    centre = (tones - 1) / 2.0
    raw = []
    for n in range(SAMPLES):
        re = im = 0.0
        for t, phase in enumerate(phases):
            angle = 2.0 * math.pi * (t - centre) * spacing_mhz / 15.36 * n + phase
            re += math.cos(angle)
            im += math.sin(angle)
        raw.append((re, im))
    gain = peak / max(max(abs(re), abs(im)) for re, im in raw)
    return [(int(math.floor(gain * re + 0.5)), int(math.floor(gain * im + 0.5))) for re, im in raw]


def read_samples(path):
    """Read one sample a line, as 'i q' in decimal or one {q, i} hex word."""
    samples = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) == 1:
                word = int(fields[0], 16)
                samples.append((sext(word & 0xFFFF, 16), sext(word >> 16, 16)))
            else:
                samples.append((int(fields[0]), int(fields[1])))
    return samples


def sext(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def self_test():
    """Check the band selection with tones; return the number of failures."""
    failures = 0
    cases = (("in-channel", 1.0, 0), ("lower", -5.0, 1), ("upper", 5.0, 2))
    for name, frequency, band in cases:
        result = energies(tone(frequency, 2000.0))
        others = [result[b] for b in range(3) if b != band]
        rejection = 10.0 * math.log10(result[band] / max(1, max(others)))
        ok = rejection > 50.0
        failures += not ok
        print("tone %+5.1f MHz: energies %s, %s band ahead by %.1f dB: %s"
              % (frequency, result, name, rejection, "pass" if ok else "FAIL"))
    carrier = energies(multitone())
    leak = 10.0 * math.log10(max(carrier[1], carrier[2]) / carrier[0])
    ok = leak < -50.0
    failures += not ok
    print("carrier of 43 tones: energies %s, adjacent leakage %.1f dB: %s"
          % (carrier, leak, "pass" if ok else "FAIL"))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("samples", nargs="?", help="file of 1,024 samples")
    parser.add_argument("--self-test", action="store_true", help="run the tone checks")
    args = parser.parse_args()
    if args.self_test:
        return 1 if self_test() else 0
    if not args.samples:
        parser.error("give a sample file or --self-test")
    for name, value in zip(("in-channel", "lower", "upper"), energies(read_samples(args.samples))):
        print("%-10s %d" % (name, value))
    return 0


if __name__ == "__main__":
    sys.exit(main())
