#!/usr/bin/env python3
"""Box node unit vectors"""

import argparse
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import salon_model as m  # noqa: E402

INF = float("inf")
MIN_NORMAL = Fraction(1, 1 << 126)


def f32(value):
    return m.round_value(m.exact_from_fraction(Fraction(value)))


def value(bits):
    if m.is_nan(bits):
        return None
    return m.key(bits)


def nearest(exact):
    # An origin beyond the binary32 range is replaced by zero
    bits = m.round_value(m.exact_from_fraction(exact))
    if bits & 0x7FFFFFFF == m.F32_INF:
        return 0
    return bits


def make_child(low, high):
    child = 0
    for a in range(3):
        child |= (low[a] & 0xFF) << (8 * a)
        child |= (high[a] & 0xFF) << (24 + 8 * a)
    return child


def child_planes(child):
    low = [child >> (8 * a) & 0xFF for a in range(3)]
    high = [child >> (24 + 8 * a) & 0xFF for a in range(3)]
    return low, high


def signed_exponent(field):
    return field - 256 if field >= 128 else field


def job_from(info, node_origin, exponent, children, valid, ray_origin, rcp, tmin, closest):
    return {
        "info": info,
        "origin": [f32(v) for v in node_origin],
        "exponent": [e & 0xFF for e in exponent],
        "child": children,
        "valid": valid,
        "ray_origin": [f32(v) for v in ray_origin],
        "rcp": rcp,
        "tmin": f32(tmin),
        "closest": closest,
    }


def expected(job):
    children = [child_planes(child) for child in job["child"]]
    line = m.make_node(job["origin"], job["exponent"], children, job["valid"])
    ray = m.RayState(job["ray_origin"], [0, 0, 0], job["rcp"], job["tmin"], 2, 0, 0, 0)

    # A NaN closest t orders nothing, so every child misses
    if m.is_nan(job["closest"]):
        return 0, m.box_order(0, [0, 0, 0, 0])
    return m.box_test(line, ray, job["closest"])


# node_job_t, most significant field first
def pack_job(job):
    word = job["info"]
    word = word << 32 | job["closest"]
    word = word << 32 | job["tmin"]
    for a in (2, 1, 0):
        word = word << 32 | job["rcp"][a]
    for a in (2, 1, 0):
        word = word << 32 | job["ray_origin"][a]
    word = word << 4 | job["valid"]
    for c in (3, 2, 1, 0):
        word = word << 48 | job["child"][c]
    for a in (2, 1, 0):
        word = word << 8 | job["exponent"][a]
    for a in (2, 1, 0):
        word = word << 32 | job["origin"][a]
    return word


def directed_jobs():
    jobs = []
    big = f32(2 ** 40)
    wide = make_child([0, 0, 0], [128, 128, 128])
    one = f32(1)
    minus_one = f32(-1)
    step = Fraction(1, 1 << 16)
    zero_rcp = f32(2 ** 64)

    # ray just inside the exit plane of x in [-1024, 0]
    jobs.append(job_from(0, [-1024, -1024, -1024], [3, 3, 3],
                         [make_child([0, 0, 0], [128, 255, 255]), wide, wide, wide], 0x1,
                         [-step, -step, -step], [one, one, one], Fraction(1, 1 << 17), big))

    # mirror of the above with direction -1
    jobs.append(job_from(0, [-1024, -1024, -1024], [4, 4, 4],
                         [make_child([64, 64, 64], [128, 128, 128]), wide, wide, wide], 0x1,
                         [step, step, step], [minus_one, minus_one, minus_one],
                         Fraction(1, 1 << 17), big))

    # axis-aligned rays along +z and -z
    children = [make_child([1, 1, 10], [5, 5, 20]), make_child([6, 1, 10], [9, 5, 20]),
                make_child([1, 1, 1], [5, 5, 4]), make_child([1, 1, 30], [5, 5, 40])]
    jobs.append(job_from(0, [0, 0, 0], [0, 0, 0], children, 0xF,
                         [2, 3, 0], [zero_rcp, zero_rcp, one], 0, big))
    jobs.append(job_from(0, [0, 0, 0], [0, 0, 0], children, 0xF,
                         [2, 3, 50], [zero_rcp, zero_rcp | 0x80000000, minus_one], 0, big))

    # ray on the low x face with a zero x direction
    jobs.append(job_from(0, [0, 0, 0], [0, 0, 0],
                         [make_child([4, 0, 0], [8, 20, 20]), make_child([5, 0, 0], [8, 20, 20]),
                          make_child([0, 0, 0], [4, 20, 20]), make_child([0, 0, 0], [3, 20, 20])], 0xF,
                         [4, 1, 1], [zero_rcp, one, one], 0, big))

    for index, job in enumerate(jobs):
        job["info"] = index
    return jobs


def tie_jobs(rng):
    jobs = []
    for _ in range(20):
        child = make_child([rng.randint(0, 20)] * 3, [rng.randint(100, 200)] * 3)
        jobs.append(job_from(rng.getrandbits(28), [-64, -64, -64], [1, 1, 1],
                             [child, child, make_child([0, 0, 0], [255, 255, 255]), child],
                             rng.choice([0xF, 0xE, 0xB]), [0, 0, 0],
                             [f32(1), f32(1), f32(1)], 0, m.F32_INF))
    return jobs


def random_float(rng, spread):
    choice = rng.random()
    if choice < 0.1:
        return 0
    if choice < 0.15:
        return f32(rng.choice([1, -1]) * rng.randint(1, 64))
    exponent = rng.randint(-spread, spread)
    significand = rng.randint(0x800000, 0xFFFFFF)
    sign = rng.choice([0, 0x80000000])
    return sign | (exponent + 127) << 23 | significand & 0x7FFFFF


def random_job(rng):
    spread = 20 if rng.random() < 0.7 else 120
    job = {"info": rng.getrandbits(28), "ray_origin": [], "rcp": [], "origin": [], "exponent": []}

    # ray origin, reciprocal and a node origin near the ray
    for a in range(3):
        origin_bits = random_float(rng, 8)
        job["ray_origin"].append(origin_bits)
        roll = rng.random()
        if roll < 0.1:
            rcp = f32(2 ** 64) | rng.choice([0, 0x80000000])
        elif roll < 0.25:
            rcp = rng.choice([f32(1), f32(-1), f32(2), f32(Fraction(-1, 4))])
        else:
            rcp = random_float(rng, 12 if spread == 20 else 60)
        job["rcp"].append(rcp)
        step = rng.randint(-8, 4) if spread == 20 else rng.randint(-128, 127)
        job["exponent"].append(step & 0xFF)
        scale = Fraction(2) ** step
        node = value(origin_bits) - rng.randint(0, 255) * scale + Fraction(rng.randint(-8, 8), 16) * scale
        if rng.random() < 0.1:
            node_bits = random_float(rng, spread)
        else:
            node_bits = nearest(node)
        if rng.random() < 0.02:
            node_bits = rng.choice([0x7F800000, 0xFF800000, 0x7FC00000, 0x00000001])
        job["origin"].append(node_bits)

    # children, mostly narrow
    job["child"] = []
    for _ in range(4):
        low = [rng.randint(0, 255) for _ in range(3)]
        high = [min(255, bound + rng.randint(0, 80)) if rng.random() < 0.9 else rng.randint(0, 255)
                for bound in low]
        job["child"].append(make_child(low, high))
    if rng.random() < 0.6:
        aim_ray(rng, job)

    # valid children and the interval
    job["valid"] = rng.randint(0, 15) if rng.random() < 0.2 else 0xF
    tmin = Fraction(rng.randint(0, 64), 64) if rng.random() < 0.7 else Fraction(0)
    job["tmin"] = f32(tmin)
    roll = rng.random()
    if roll < 0.6:
        job["closest"] = m.F32_INF
    elif roll < 0.95:
        job["closest"] = random_float(rng, 10) & 0x7FFFFFFF
    else:
        job["closest"] = m.F32_NAN
    return job


def aim_ray(rng, job):
    # point the ray at one child, reached near t = 1
    target = rng.randint(0, 3)
    low, high = child_planes(job["child"][target])
    for a in range(3):
        node = value(job["origin"][a])
        origin = value(job["ray_origin"][a])
        if node is None or node in (INF, -INF):
            continue
        q = Fraction(low[a]) + (Fraction(high[a]) - low[a]) * Fraction(rng.randint(0, 16), 16)
        distance = node + q * Fraction(2) ** signed_exponent(job["exponent"][a]) - origin
        if distance == 0 or rng.random() < 0.05:
            job["rcp"][a] = f32(2 ** 64) | rng.choice([0, 0x80000000])
            continue
        rcp = m.round_value(m.exact_from_fraction(1 / distance))
        if MIN_NORMAL <= abs(value(rcp)) <= Fraction(1 << 126):
            job["rcp"][a] = rcp


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=20240611)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # Directed jobs go first, because the bench reports them by index
    jobs = directed_jobs()
    jobs += tie_jobs(rng)
    jobs += [random_job(rng) for _ in range(args.count)]

    hits = 0
    with open(args.output, "w") as handle:
        for job in jobs:
            mask, order = expected(job)
            hits += bin(mask).count("1")
            handle.write("%0154x\n" % (pack_job(job) << 16 | mask << 8 | order))
    print("wrote %d box vectors with %d child hits to %s" % (len(jobs), hits, args.output))


if __name__ == "__main__":
    main()
