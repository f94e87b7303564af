#!/usr/bin/env python3
"""Depth plane evaluator vectors from exact rational arithmetic."""

import argparse
import random
import struct
from fractions import Fraction

DEPTH_ONE = 0x3F800000
OFFSET_BITS = 19
OFFSET_MIN = -(1 << (OFFSET_BITS - 1))
OFFSET_MAX = (1 << (OFFSET_BITS - 1)) - 1
SEED = 20240613


def bits_of(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


def float_of(bits):
    return struct.unpack(">f", struct.pack(">I", bits))[0]


def make(sign, exponent, mantissa):
    return (sign << 31) | (exponent << 23) | mantissa


def classify(bits):
    exponent = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF
    negative = bool(bits >> 31)
    if exponent == 0xFF:
        return ("nan" if mantissa else "inf"), negative, None
    return "finite", negative, Fraction(float_of(bits))


def rne_clamp(total):
    """Round an exact sum once to binary32 and clamp it to [0, 1]."""
    if total <= 0:
        return 0
    if total >= 1:
        return DEPTH_ONE
    exponent = total.numerator.bit_length() - total.denominator.bit_length()
    if Fraction(2) ** exponent > total:
        exponent -= 1
    quantum = Fraction(2) ** (max(exponent, -126) - 23)
    scaled = total / quantum
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    rounded = whole * quantum
    if rounded >= 1:
        return DEPTH_ONE
    return bits_of(float(rounded))


def evaluate(a, b, c, dx, dy):
    operands = [classify(a), classify(b), classify(c)]
    if any(kind == "nan" for kind, _, _ in operands):
        return 0

    total = Fraction(0)
    infinities = set()
    for (kind, negative, value), offset in zip(operands[:2], (dx, dy)):
        if kind == "inf":
            if offset == 0:
                return 0
            infinities.add(negative != (offset < 0))
        else:
            total += value * Fraction(offset, 16)

    kind, negative, value = operands[2]
    if kind == "inf":
        infinities.add(negative)
    else:
        total += value

    if infinities == {True, False}:
        return 0
    if infinities == {False}:
        return DEPTH_ONE
    if infinities == {True}:
        return 0
    return rne_clamp(total)


def offset_hex(offset):
    return "%05x" % (offset & ((1 << OFFSET_BITS) - 1))


class Vectors:
    def __init__(self):
        self.lines = []

    def section(self, title):
        self.lines.append("# " + title)

    def add(self, a, b, c, dx, dy):
        assert OFFSET_MIN <= dx <= OFFSET_MAX and OFFSET_MIN <= dy <= OFFSET_MAX
        z = evaluate(a, b, c, dx, dy)
        self.lines.append("%08x %08x %08x %s %s %08x" % (a, b, c, offset_hex(dx), offset_hex(dy), z))


def power_of_two(exponent):
    if exponent >= -126:
        return make(0, exponent + 127, 0)
    return 1 << (exponent + 149)


def random_unit(rng):
    """A binary32 in (0, 1) spread over the upper exponents."""
    return make(0, rng.randint(118, 126), rng.getrandbits(23))


def random_offset(rng):
    choice = rng.random()
    if choice < 0.6:
        return 16 * rng.randint(-64, 64) + 8
    if choice < 0.9:
        return rng.randint(OFFSET_MIN, OFFSET_MAX)
    return rng.choice([OFFSET_MIN, OFFSET_MAX, 0, 1, -1, 8, -8])


def slope_for(rng, target, offset):
    """A binary32 slope whose term over this offset is about 2^target."""
    if offset == 0:
        return make(rng.getrandbits(1), rng.randint(100, 130), rng.getrandbits(23))
    scale = abs(offset) / 16.0
    exponent = target - int(scale).bit_length() + 127 + rng.randint(-3, 1)
    exponent = min(max(exponent, 1), 254)
    return make(rng.getrandbits(1), exponent, rng.getrandbits(23))


def directed(vectors, rng):
    one = DEPTH_ONE
    half = bits_of(0.5)
    plus_inf = 0x7F800000
    minus_inf = 0xFF800000
    quiet_nan = 0x7FC00000
    signal_nan = 0x7F800001
    negative_nan = 0xFFC00001

    vectors.section("negative zero and zero")
    vectors.add(0x80000001, 0x00000000, 0x00000000, 8, 8)
    vectors.add(0x80000001, 0x00000000, 0x00000000, 8, 0)
    vectors.add(0x00000000, 0x80000001, 0x00000000, 8, 8)
    vectors.add(0x80000000, 0x80000000, 0x80000000, 8, 8)
    vectors.add(0x00000000, 0x00000000, 0x80000000, -8, -8)
    vectors.add(0x00000001, 0x00000000, 0x00000000, 8, 8)
    vectors.add(0x00000001, 0x00000000, 0x00000000, 16, 8)
    vectors.add(0x00000001, 0x00000000, 0x00000000, 24, 8)
    vectors.add(0x00000001, 0x80000001, 0x00000000, 8, 8)

    vectors.section("exact cancellation of large terms")
    for _ in range(40):
        exponent = rng.randint(140, 254)
        a = make(rng.getrandbits(1), exponent, rng.getrandbits(23))
        dx = rng.choice([8, 24, -8, 4104, -262136, 262136, OFFSET_MAX, OFFSET_MIN])
        c = rng.choice([random_unit(rng), 0, one, 0x80000000, 0x00000001])
        vectors.add(a, a ^ 0x80000000, c, dx, dx)
        if dx % 2 == 0 and exponent < 254:
            b = (a + (1 << 23)) ^ 0x80000000
            vectors.add(a, b, c, dx, dx // 2)

    vectors.section("near cancellation of large terms")
    for _ in range(120):
        dx = rng.choice([16 * rng.randint(-8000, 8000) + 8, rng.randint(OFFSET_MIN, OFFSET_MAX)])
        dy = rng.choice([16 * rng.randint(-8000, 8000) + 8, rng.randint(OFFSET_MIN, OFFSET_MAX)])
        if dx == 0 or dy == 0:
            continue
        a = make(rng.getrandbits(1), rng.randint(100, 200), rng.getrandbits(23))
        target = -Fraction(float_of(a)) * dx / dy
        b = bits_of(float(target))
        if rng.random() < 0.5:
            b += rng.choice([-1, 1])
        c = rng.choice([random_unit(rng), 0, half])
        vectors.add(a, b & 0xFFFFFFFF, c, dx, dy)

    vectors.section("subnormal results")
    for _ in range(60):
        c = rng.getrandbits(23)
        a = make(rng.getrandbits(1), rng.randint(0, 8), rng.getrandbits(23))
        b = rng.getrandbits(23) | (rng.getrandbits(1) << 31)
        vectors.add(a, b, c, rng.choice([8, -8, 24, 1, -1]), rng.choice([8, -8, 24, 1, 3]))
    vectors.add(0x00000001, 0x00000000, 0x00000000, 8, 0)
    vectors.add(0x00000003, 0x00000000, 0x00000000, 8, 0)
    vectors.add(0x00000001, 0x00000000, 0x00000002, 8, 0)
    vectors.add(0x00000001, 0x00000000, 0x00000001, 8, 0)
    vectors.add(0x007FFFFF, 0x00000000, 0x00000001, 16, 0)
    vectors.add(0x007FFFFF, 0x00000000, 0x00000001, 8, 0)
    vectors.add(0x00800000, 0x00000000, 0x00000000, 8, 0)
    vectors.add(0x00FFFFFF, 0x00000000, 0x00000000, 8, 0)

    vectors.section("round to nearest even ties")
    for _ in range(150):
        exponent = rng.randint(1, 126)
        c = make(0, exponent, rng.getrandbits(23))
        # a half unit in the last place of c, as a*dx/16 with a a power of two
        half_ulp = exponent - 151
        if half_ulp >= -149:
            a, dx = power_of_two(half_ulp), 16
        else:
            a, dx = power_of_two(half_ulp + 1), 8
        sign = rng.getrandbits(1)
        vectors.add(a | (sign << 31), 0, c, dx, 0)
        vectors.add(0, a, c, 0, -dx if sign else dx)
        if dx == 16:
            vectors.add(a, a, c, 8, 8)
            vectors.add(a, a ^ 0x80000000, c, 24, 8)

    vectors.section("just below, at and above one")
    below_one = one - 1
    for c in (one, below_one, one + 1, one - 2, half, 0x3F7FFFFE):
        for a_exponent in (101, 102, 103, 104, 105, 126, 127):
            for sign in (0, 1):
                vectors.add(make(sign, a_exponent, 0), 0, c, 16, 0)
                vectors.add(make(sign, a_exponent, 1), 0, c, 16, 0)
    vectors.add(make(0, 103, 0), make(0, 103, 0), below_one, 8, 8)
    vectors.add(make(0, 102, 0), make(0, 102, 0), below_one, 8, 8)
    vectors.add(bits_of(0.25), bits_of(0.25), half, 8, 8)
    vectors.add(bits_of(0.25), bits_of(0.25), half, 8, 9)
    vectors.add(bits_of(0.25), bits_of(0.25), half, 8, 7)
    vectors.add(0, 0, bits_of(1.5), 8, 8)
    vectors.add(0, 0, 0x7F7FFFFF, 8, 8)

    vectors.section("negative results")
    for _ in range(40):
        c = random_unit(rng)
        a = make(1, rng.randint(118, 127), rng.getrandbits(23))
        vectors.add(a, rng.choice([0, random_unit(rng)]), c, rng.randint(8, 4000), rng.choice([0, -8, 8]))
    vectors.add(0, 0, bits_of(-0.5), 8, 8)
    vectors.add(0, 0, 0x80000001, 8, 8)
    vectors.add(0, 0, 0xFF7FFFFF, 8, 8)

    vectors.section("infinities")
    for a, b, c, dx, dy in (
        (plus_inf, 0, half, 8, 8),
        (plus_inf, 0, half, -8, 8),
        (minus_inf, 0, half, 8, 8),
        (minus_inf, 0, half, -8, 8),
        (0, plus_inf, half, 8, 8),
        (0, plus_inf, half, 8, -8),
        (plus_inf, plus_inf, half, 8, -8),
        (plus_inf, minus_inf, half, 8, 8),
        (plus_inf, plus_inf, half, 8, 8),
        (plus_inf, plus_inf, minus_inf, 8, 8),
        (plus_inf, 0, minus_inf, 8, 8),
        (0, 0, plus_inf, 8, 8),
        (0, 0, minus_inf, 8, 8),
        (minus_inf, minus_inf, plus_inf, -8, -8),
        (minus_inf, minus_inf, minus_inf, 8, 8),
        (plus_inf, 0x7F7FFFFF, half, 8, -262144),
        (0xFF7FFFFF, plus_inf, half, 262143, 8),
        (plus_inf, 0, 0x80000000, OFFSET_MIN, 0),
        (plus_inf, 0, 0, OFFSET_MAX, 0),
    ):
        vectors.add(a, b, c, dx, dy)

    vectors.section("infinity times zero")
    for a, b, c, dx, dy in (
        (plus_inf, 0, half, 0, 8),
        (minus_inf, 0, half, 0, 8),
        (0, plus_inf, half, 8, 0),
        (0, minus_inf, half, 8, 0),
        (plus_inf, 0, plus_inf, 0, 8),
        (minus_inf, plus_inf, plus_inf, 8, 0),
        (plus_inf, plus_inf, half, 0, 0),
        (0, 0, plus_inf, 0, 0),
        (plus_inf, 0, half, 8, 0),
    ):
        vectors.add(a, b, c, dx, dy)

    vectors.section("not a number")
    for nan in (quiet_nan, signal_nan, negative_nan, 0x7FFFFFFF):
        vectors.add(nan, 0, half, 8, 8)
        vectors.add(0, nan, half, 8, 8)
        vectors.add(0, 0, nan, 8, 8)
        vectors.add(nan, plus_inf, plus_inf, 8, 8)
        vectors.add(plus_inf, 0, nan, 0, 8)
        vectors.add(nan, 0, half, 0, 0)

    vectors.section("subnormal coefficients")
    for _ in range(60):
        a = rng.getrandbits(23) | (rng.getrandbits(1) << 31)
        b = rng.getrandbits(23) | (rng.getrandbits(1) << 31)
        c = rng.choice([rng.getrandbits(23), random_unit(rng), 0, make(0, 1, rng.getrandbits(23))])
        vectors.add(a, b, c, rng.randint(OFFSET_MIN, OFFSET_MAX), rng.randint(OFFSET_MIN, OFFSET_MAX))

    vectors.section("offset extremes")
    for dx in (OFFSET_MIN, OFFSET_MAX, OFFSET_MIN + 1, 0, 1, -1, 8, -8, 262136, -262136):
        for dy in (OFFSET_MIN, OFFSET_MAX, 0, 8):
            a = make(rng.getrandbits(1), rng.randint(100, 112), rng.getrandbits(23))
            b = make(rng.getrandbits(1), rng.randint(100, 112), rng.getrandbits(23))
            vectors.add(a, b, random_unit(rng), dx, dy)
            vectors.add(0x7F7FFFFF, 0xFF7FFFFF, half, dx, dy)
            vectors.add(0x00000001, 0x80000001, 0, dx, dy)

    vectors.section("large finite terms")
    for _ in range(40):
        a = make(rng.getrandbits(1), rng.randint(200, 254), rng.getrandbits(23))
        b = make(rng.getrandbits(1), rng.randint(200, 254), rng.getrandbits(23))
        vectors.add(a, b, random_unit(rng), random_offset(rng), random_offset(rng))


def random_set(vectors, rng, count):
    vectors.section("random, biased to results in (0, 1)")
    for _ in range(count):
        dx = random_offset(rng)
        dy = random_offset(rng)
        c = random_unit(rng)
        c_exponent = ((c >> 23) & 0xFF) - 127
        a = slope_for(rng, c_exponent, dx)
        b = slope_for(rng, c_exponent, dy)
        if rng.random() < 0.1:
            a = rng.choice([0, 0x80000000, a & 0x807FFFFF])
        if rng.random() < 0.05:
            c = rng.choice([0, DEPTH_ONE, c & 0x807FFFFF])
        vectors.add(a, b, c, dx, dy)

    vectors.section("random bit patterns")
    for _ in range(300):
        vectors.add(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32),
                    rng.randint(OFFSET_MIN, OFFSET_MAX), rng.randint(OFFSET_MIN, OFFSET_MAX))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default="tests/cases/eval_vectors.txt")
    parser.add_argument("--random", type=int, default=5000)
    args = parser.parse_args()

    rng = random.Random(SEED)
    vectors = Vectors()
    vectors.lines.append("# Generated by scripts/gen_eval_vectors.py (exact rational arithmetic); do not edit.")
    vectors.lines.append("# a b c dx dy z: binary32 words and 19-bit offsets in hex")
    print("gen_eval_vectors: directed sets")
    directed(vectors, rng)
    print("gen_eval_vectors: %d random vectors" % args.random)
    random_set(vectors, rng, args.random)

    with open(args.output, "w") as handle:
        handle.write("\n".join(vectors.lines) + "\n")
    total = sum(1 for line in vectors.lines if not line.startswith("#"))
    print("gen_eval_vectors: wrote %d vectors to %s" % (total, args.output))


if __name__ == "__main__":
    main()
