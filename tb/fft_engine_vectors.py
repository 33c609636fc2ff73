#!/usr/bin/env python3
"""Gates and reference spectra for the FFT engine testbench."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import fft  # noqa: E402

POINTS = fft.POINTS
LOW = fft.LOW
HIGH = fft.HIGH


def word(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


# Directed gates

def zeros():
    return [0] * POINTS, [0] * POINTS


def impulse(position, value_i, value_q):
    samples_i, samples_q = zeros()
    samples_i[position] = value_i
    samples_q[position] = value_q
    return samples_i, samples_q


def constant(value_i, value_q):
    return [value_i] * POINTS, [value_q] * POINTS


def alternating(value):
    samples = [value if n % 2 == 0 else -value for n in range(POINTS)]
    return samples, [0] * POINTS


def tone(k, amplitude):
    """Complex exponential at bin k, rounded to 16 bits."""
    samples_i = []
    samples_q = []
    for n in range(POINTS):
        angle = 2.0 * math.pi * k * n / POINTS
        samples_i.append(int(round(amplitude * math.cos(angle))))
        samples_q.append(int(round(amplitude * math.sin(angle))))
    return samples_i, samples_q


def opposite_pair():
    """x[8] and x[40] at opposite full scale, the first stage shifts by 2."""
    samples_i, samples_q = zeros()
    samples_i[8] = samples_q[8] = 30000
    samples_i[40] = samples_q[40] = -30000
    return samples_i, samples_q


def clipped():
    """Full-scale clipped gate, positive first half and negative second half."""
    half = POINTS // 2
    samples = [HIGH] * half + [LOW] * half
    return samples, list(samples)


def uniform(rng, limit):
    """Random components within limit, one of them exactly at it."""
    low = max(LOW, -limit)
    high = min(HIGH, limit)
    samples_i = [rng.randint(low, high) for _ in range(POINTS)]
    samples_q = [rng.randint(low, high) for _ in range(POINTS)]
    edge = rng.choice([low, high]) if -low == high else low
    if rng.random() < 0.5:
        samples_i[rng.randrange(POINTS)] = edge
    else:
        samples_q[rng.randrange(POINTS)] = edge
    return samples_i, samples_q


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: fft_engine_vectors.py OUTPUT")
    rng = random.Random(20261225)

    # Collect the gates, one of random full-scale data first so that a lost butterfly shows at once
    gates = [
        ("random full scale", uniform(rng, 32768)),
        ("zeros", zeros()),
        ("impulse at 0", impulse(0, 1000, -700)),
        ("impulse at 63", impulse(63, -32768, 32767)),
        ("constant", constant(8000, -3000)),
        ("tone at bin 5", tone(5, 9000.0)),
        ("tone at bin 37", tone(37, 20000.0)),
        ("alternating", alternating(23161)),
        ("opposite pair", opposite_pair()),
        ("clipped", clipped()),
        ("largest 11580", uniform(rng, 11580)),
        ("largest 11581", uniform(rng, 11581)),
        ("largest 23160", uniform(rng, 23160)),
        ("largest 23161", uniform(rng, 23161)),
    ]
    for index in range(8):
        limit = rng.choice([300, 4000, 11580, 16000, 23160, 32768])
        gates.append((f"random {index}, limit {limit}", uniform(rng, limit)))

    # Write the count, per gate a header, the samples and the bins, and the count inverted
    lines = [f"{len(gates):08x}"]
    for number, (name, (samples_i, samples_q)) in enumerate(gates):
        largest = max(abs(value) for value in samples_i + samples_q)
        bins_i, bins_q, exponent = fft.fft_gate(samples_i, samples_q, largest)
        lines.append(f"{(exponent << 16) | largest:08x}")
        lines.extend(f"{word(i, q):08x}" for i, q in zip(samples_i, samples_q))
        lines.extend(f"{word(i, q):08x}" for i, q in zip(bins_i, bins_q))
        print(f"vectors: gate {number} {name}, largest {largest}, exponent {exponent}")

    lines.append(f"{~len(gates) & 0xFFFFFFFF:08x}")
    with open(sys.argv[1], "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"vectors: {len(gates)} gates written to {sys.argv[1]}")


if __name__ == "__main__":
    main()
