#!/usr/bin/env python3
"""Divider unit vectors"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import salon_model as m  # noqa: E402

ONE = m.F32_ONE


def divisors(rng, count):
    # edge cases first
    edge = []
    for exponent in range(256):
        edge.append(exponent << 23)
        edge.append(1 << 31 | exponent << 23)
    edge += [
        ONE, 0xBF800000, 0x3F800001, 0x3FFFFFFF, 0x3FFFFFFE, 0x3FC00000,
        0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF,
        0x1F800000, 0x9F800000, 0x5F800000, 0xDF800000,
        0x7E800000, 0x7E800001, 0x7EFFFFFF, 0x7E7FFFFF, 0x7E7FFFFE, 0x7F000000,
        0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
        0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0xFFFFFFFF, 0x7FBFFFFF,
        0x40400000, 0x40A00000, 0x41200000, 0x3EAAAAAB, 0x3DCCCCCD,
    ]
    for fraction in (1, 2, 3, 0x7FFFFF, 0x7FFFFE, 0x400000, 0x3FFFFF, 0x555555, 0x2AAAAA):
        for exponent in (1, 100, 127, 200, 252, 253, 254):
            edge.append(exponent << 23 | fraction)

    # significands around each quotient digit selection interval
    for interval in range(8):
        for delta in (-2, -1, 0, 1, 2):
            edge.append(127 << 23 | ((interval << 20) + delta) & 0x7FFFFF)

    # random significands over the exponent range
    result = list(edge)
    while len(result) < count:
        exponent = rng.randint(1, 254)
        result.append(rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23))
    return result


def multiplicand(rng, quotient):
    choice = rng.random()
    if choice < 0.70:
        return rng.getrandbits(1) << 31 | rng.randint(100, 154) << 23 | rng.getrandbits(23)
    if choice < 0.80:
        return rng.getrandbits(1) << 31 | rng.randint(1, 254) << 23 | rng.getrandbits(23)
    if choice < 0.88:
        # aim the product at the smallest normal or the largest finite value
        quotient_exponent = quotient >> 23 & 0xFF
        target = rng.choice((1, 0, 2, 254, 255, 253))
        exponent = max(1, min(254, target + 127 - quotient_exponent + rng.randint(-1, 1)))
        return rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)
    return rng.choice([0, 0x80000000, 0x7F800000, 0xFF800000, m.F32_NAN, 0x7FA00000, ONE,
                       0xBF800000, 0x00000001, 0x7F7FFFFF, 0x00800000])


def vector(load, divisor, multiplicands):
    quotient = m.reciprocal(divisor)
    products = [m.f32_mul(value, quotient) for value in multiplicands]
    fields = [int(load), divisor] + list(multiplicands) + [quotient] + products
    return " ".join("%08x" % value for value in fields)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # Products just below the smallest normal flush to zero, although rounding
    # on the subnormal grid would give the smallest normal.
    lines = [
        vector(0, 0x40000000, (0x00FFFFFF, 0x80FFFFFF, 0x00FFFFFE)),
        vector(0, 0x3F800000, (0x00FFFFFF, 0x007FFFFF, 0x00800000)),
    ]

    # Loads use 1.0 as the first multiplicand, so the quotient itself is checked
    for divisor in divisors(rng, args.count - len(lines)):
        quotient = m.reciprocal(divisor)
        load = rng.random() < 0.5
        first = ONE if load else multiplicand(rng, quotient)
        second = multiplicand(rng, quotient)
        third = multiplicand(rng, quotient)
        lines.append(vector(load, divisor, (first, second, third)))

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %d divider vectors to %s" % (len(lines), args.output))


if __name__ == "__main__":
    main()
