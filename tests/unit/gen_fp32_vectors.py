#!/usr/bin/env python3
"""FP32 primitive unit vectors"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import salon_model as m  # noqa: E402

SPECIALS = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001,
            0x00000001, 0x807FFFFF, 0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF,
            0x3F800000, 0xBF800000, 0x3F7FFFFF, 0x33800000]


def random_operand(rng, exponent_low=1, exponent_high=254):
    pick = rng.random()
    if pick < 0.06:
        return rng.choice(SPECIALS)
    if pick < 0.15:
        exponent = rng.choice([1, 2, 126, 127, 128, 253, 254])
    else:
        exponent = rng.randint(exponent_low, exponent_high)
    return rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)


def near(rng, value):
    return (value ^ rng.getrandbits(rng.choice([1, 3, 8, 20]))) & 0xFFFFFFFF


def mul_vector(rng, index):
    a = random_operand(rng)
    b = random_operand(rng)

    # steer the product exponent to overflow and underflow
    if index % 4 == 0:
        exponent = (254 - (a >> 23 & 0xFF) + rng.randint(-3, 130)) % 256
        b = b & 0x807FFFFF | exponent << 23
    return [a, b, m.f32_mul(a, b)]


def add_vector(rng, index):
    a = random_operand(rng)
    b = random_operand(rng)

    # cancellation, then close exponents
    if index % 3 == 0:
        b = near(rng, a ^ 0x80000000)
    elif index % 3 == 1:
        exponent = ((a >> 23 & 0xFF) + rng.randint(-30, 30)) % 256
        b = b & 0x807FFFFF | exponent << 23
    return [a, b, m.f32_add(a, b)]


def edge_vector(rng, index):
    low, high = (60, 190) if index % 2 else (1, 254)
    a, b, c, d = (random_operand(rng, low, high) for _ in range(4))

    # products that nearly cancel
    if index % 3 == 0:
        c = near(rng, a)
        d = near(rng, b)
    elif index % 3 == 1:
        c = near(rng, b)
        d = near(rng, a)
    return [a, b, c, d, m.product_difference(a, b, c, d)]


def main():
    generators = {"mul": mul_vector, "add": add_vector, "edge": edge_vector}
    parser = argparse.ArgumentParser()
    parser.add_argument("primitive", choices=sorted(generators))
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random("%s %d" % (args.primitive, args.seed))

    with open(args.output, "w") as handle:
        for index in range(args.count):
            fields = generators[args.primitive](rng, index)
            handle.write(" ".join("%08x" % value for value in fields) + "\n")
    print("wrote %d %s vectors to %s" % (args.count, args.primitive, args.output))


if __name__ == "__main__":
    main()
