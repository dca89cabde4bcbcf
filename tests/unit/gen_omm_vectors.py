#!/usr/bin/env python3
"""Micromap decoder unit vectors"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import salon_model as m  # noqa: E402

LINE_BITS = 512

# u and v at the clamp, flush and cell boundaries
SPECIAL_BITS = [
    0x00000000, 0x80000000, 0x3F800000, 0x3F7FFFFF, 0x3F800001, 0x40000000,
    0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xBF800000,
    0x00000001, 0x007FFFFF, 0x37800000, 0x377FFFFF, 0x37800001, 0x3F000000,
    0x3EFFFFFF, 0x3E800000, 0x3D800000, 0x3F400000, 0x3F3FFFFF, 0xBDCCCCCD,
]


def centroid(index, level):
    size = 1 << level
    step = 1.0 / size
    for j in range(size):
        row_start = j * (2 * size - j)
        row_length = 2 * (size - 1 - j) + 1
        if index < row_start + row_length:
            offset = index - row_start
            i = offset // 2
            third = 2.0 / 3.0 if offset % 2 else 1.0 / 3.0
            return m.f32_bits((i + third) * step), m.f32_bits((j + third) * step)
    raise ValueError("subtriangle %d is beyond level %d" % (index, level))


def pack_codes(codes):
    line = 0
    position = 0
    for state, count in codes:
        if count == 1:
            line |= state << position
            position += 3
        else:
            line |= (state | 4 | (count - 2) << 3) << position
            position += 7
    return line, position


def random_codes(rng, wanted, run_share):
    codes = []
    given = 0
    while given < wanted:
        state = rng.randrange(4)
        count = rng.randrange(2, 18) if rng.random() < run_share else 1
        codes.append((state, count))
        given += count
    return codes


def run_length_line(rng, level, kind):
    total = 4 ** level

    # codes that fit, with noise in the unread tail
    if kind == "exact":
        line, bits = pack_codes(random_codes(rng, total, 0.3))
        if bits > LINE_BITS:
            return None
        return line | rng.getrandbits(LINE_BITS) & ~((1 << bits) - 1)

    # 170 single codes and two spare bits
    if kind == "singles":
        line, bits = pack_codes([(rng.randrange(4), 1) for _ in range(170)])
        return line | rng.getrandbits(2) << bits

    # single codes, then a run flag whose count would cross bit 511
    if kind == "run_tail":
        line = 0
        position = 0
        while LINE_BITS - position >= 7:
            line |= rng.randrange(4) << position
            position += 3
        line |= (rng.randrange(4) | 4) << position
        return line & ((1 << LINE_BITS) - 1)

    # more states than the level needs
    if kind == "long_runs":
        line, _ = pack_codes(random_codes(rng, total + 40, 0.9))
        return line & ((1 << LINE_BITS) - 1)

    if kind == "random":
        return rng.getrandbits(LINE_BITS)
    raise ValueError(kind)


def lookups_for(rng, level):
    size = 1 << level
    points = [centroid(index, level) for index in range(4 ** level)]

    # special values and points just outside the triangle
    for _ in range(24):
        u = rng.choice(SPECIAL_BITS) if rng.random() < 0.5 else m.f32_bits(rng.uniform(-0.2, 1.2))
        v = rng.choice(SPECIAL_BITS) if rng.random() < 0.5 else m.f32_bits(rng.uniform(-0.2, 1.2))
        points.append((u, v))

    # points on a cell edge
    for _ in range(8):
        points.append((m.f32_bits(rng.randrange(size + 1) / size), m.f32_bits(rng.uniform(0.0, 1.0))))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    kinds = ["exact", "singles", "run_tail", "long_runs", "random"]
    address = 0x100
    lookups = 0
    with open(args.output, "w") as handle:
        for _ in range(args.count):
            level_field = rng.choice([0, 1, 2, 3, 4, 4, 4, 5, 6, 7])
            level = min(level_field, 4)
            run_length = rng.randrange(2)

            # pick a line, retrying a coding that does not fit
            if run_length:
                line = None
                while line is None:
                    line = run_length_line(rng, level, rng.choice(kinds))
            else:
                line = rng.getrandbits(LINE_BITS)

            states = m.omm_decode(line, level_field, run_length)
            points = lookups_for(rng, level)
            address += rng.randrange(1, 1 << 20)
            handle.write("M %d %d %010x %0128x %d\n" % (run_length, level_field, address & ((1 << 40) - 1),
                                                      line, len(points)))
            for u, v in points:
                index = m.omm_index(u, v, level_field)
                handle.write("L %08x %08x %02x %d\n" % (u, v, index, states[index]))
            lookups += len(points)
    print("wrote %d micromaps and %d lookups to %s" % (args.count, lookups, args.output))


if __name__ == "__main__":
    main()
