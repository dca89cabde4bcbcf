#!/usr/bin/env python3
"""Triangle intersector unit vectors"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import salon_model as m  # noqa: E402

# Forwards up to this age reach the interval test, and up to OUTPUT_AGE the result
INTERVAL_AGE = 22
OUTPUT_AGE = 26


def fv(values):
    return [m.f32_bits(value) for value in values]


def signed(bits):
    return float(m.key(bits))


def lerp(p, q, s):
    return [p[i] + (q[i] - p[i]) * s for i in range(3)]


def ray_state(origin, direction):
    reason, state, _ = m.ray_load(m.make_ray(0, origin, direction, 0, m.F32_INF))
    if reason != m.RAY_LOADED:
        raise ValueError("ray rejected with reason %d" % reason)
    return state


def make_job(rng, origin, direction, vertices, tmin=0, closest=m.F32_INF, cull_front=0, cull_back=0):
    return {"ray": ray_state(origin, direction), "tmin": tmin, "closest": closest,
            "cull_front": cull_front, "cull_back": cull_back, "vertices": vertices,
            "prim_id": rng.getrandbits(32), "opaque": rng.getrandbits(1), "omm": rng.getrandbits(45),
            "cookie": rng.getrandbits(10), "park": rng.getrandbits(6), "force": rng.getrandbits(2),
            "group": 0, "delay": 0, "forward_age": -1, "forward_t": 0}


def flags_of(job):
    return job["cull_front"] << 3 | job["cull_back"] << 2 | job["force"]


def facing(job):
    # det sign with the model's steps 1 to 3, used only to pick geometry
    ray = job["ray"]
    sheared = []
    for vertex in job["vertices"]:
        translated = [m.f32_sub(m.flush(vertex[a]), ray.origin[a]) for a in range(3)]
        vz = translated[ray.kz]
        sheared.append((m.f32_sub(translated[ray.kx], m.f32_mul(ray.shear_x, vz)),
                        m.f32_sub(translated[ray.ky], m.f32_mul(ray.shear_y, vz))))
    (ax, ay), (bx, by), (cx, cy) = sheared
    u = m.product_difference(cx, by, cy, bx)
    v = m.product_difference(ax, cy, ay, cx)
    w = m.product_difference(bx, ay, by, ax)
    return m.f32_add(m.f32_add(u, v), w) >> 31


def expected(job, closest):
    line = m.make_triangle(job["vertices"], job["prim_id"])
    geometry = m.tri_geometry(line, job["ray"], flags_of(job))
    if geometry is None:
        return None
    t_num, u, v, det = geometry

    # A NaN bound fails both IEEE comparisons, so the interval test misses
    if m.is_nan(m.f32_mul(job["tmin"], det)) or m.is_nan(m.f32_mul(closest, det)):
        return None
    if not m.tri_interval(t_num, det, job["tmin"], closest):
        return None
    return det, t_num, u, v


def directed(rng):
    jobs = []
    origin = fv([0.25, 0.5, -1.0])
    direction = fv([0.0, 0.0, 1.0])
    tri = [fv([-1.0, -1.0, 2.0]), fv([2.0, -1.0, 2.0]), fv([0.0, 2.0, 2.0])]
    reverse = [tri[0], tri[2], tri[1]]

    # hit and miss
    jobs.append(make_job(rng, origin, direction, tri))
    jobs.append(make_job(rng, fv([5.0, 5.0, -1.0]), direction, tri))

    # facing and cull flags
    for vertices in (tri, reverse):
        for cull_front, cull_back in ((0, 0), (1, 0), (0, 1), (1, 1)):
            jobs.append(make_job(rng, origin, direction, vertices, cull_front=cull_front, cull_back=cull_back))

    # degenerate, NaN and infinite vertices
    jobs.append(make_job(rng, fv([0.5, 0.0, 0.0]), direction,
                         [fv([0.0, 0.0, 5.0]), fv([1.0, 0.0, 5.0]), fv([2.0, 0.0, 5.0])]))
    nan_tri = [list(vertex) for vertex in tri]
    nan_tri[0][0] = m.F32_NAN
    jobs.append(make_job(rng, origin, direction, nan_tri))
    inf_tri = [list(vertex) for vertex in tri]
    inf_tri[1][2] = m.F32_INF
    jobs.append(make_job(rng, origin, direction, inf_tri))

    # interval limits
    jobs.append(make_job(rng, origin, direction, tri, closest=m.F32_INF))
    jobs.append(make_job(rng, origin, direction, reverse, closest=m.F32_INF))
    jobs.append(make_job(rng, origin, direction, tri, closest=m.f32_bits(2.5)))
    jobs.append(make_job(rng, origin, direction, tri, tmin=m.f32_bits(3.5)))
    jobs.append(make_job(rng, origin, direction, tri, closest=m.f32_bits(3.0)))

    # forwards at ages around the interval and result stages
    for age in (0, 10, INTERVAL_AGE, INTERVAL_AGE + 1, OUTPUT_AGE):
        job = make_job(rng, origin, direction, tri, closest=m.f32_bits(100.0))
        job["forward_age"] = age
        job["forward_t"] = m.f32_bits(2.0)
        job["delay"] = 30
        jobs.append(job)

    # pairs of triangles on a shared edge, aimed at the edge
    group = 1
    for _ in range(40):
        scale = 2.0 ** rng.randint(-6, 10)
        p = [[rng.uniform(-1, 1) * scale for _ in range(3)] for _ in range(3)]
        p.append([p[1][k] + p[2][k] - p[0][k] + rng.uniform(-0.02, 0.02) * scale for k in range(3)])
        o = [rng.uniform(-3, 3) * scale for _ in range(3)]
        target = fv(lerp(p[1], p[2], rng.random()))
        d = [signed(target[i]) - o[i] for i in range(3)]
        if max(abs(x) for x in d) == 0:
            continue
        first = [fv(p[0]), fv(p[1]), fv(p[2])]
        second = [fv(p[2]), fv(p[1]), fv(p[3])]

        # Skip a pair that folds over in the ray's projection, because then
        # neither triangle need cover the edge.
        sides = [facing(make_job(rng, fv(o), fv(d), vertices)) for vertices in (first, second)]
        if sides[0] != sides[1]:
            continue
        for vertices in (first, second):
            job = make_job(rng, fv(o), fv(d), vertices)
            job["group"] = group
            jobs.append(job)
        group += 1

    # fans of six triangles around a shared vertex, aimed at the vertex
    for _ in range(20):
        scale = 2.0 ** rng.randint(-4, 8)
        centre = [rng.uniform(-1, 1) * scale for _ in range(3)]
        o = [centre[i] + rng.uniform(-3, 3) * scale for i in range(3)]
        d = [signed(m.f32_bits(centre[i])) - o[i] for i in range(3)]
        normal = [rng.uniform(-1, 1) for _ in range(3)]
        if abs(normal[2]) < 0.9:
            tangent = [normal[1], -normal[0], 0.0]
        else:
            tangent = [0.0, normal[2], -normal[1]]
        other = [normal[1] * tangent[2] - normal[2] * tangent[1],
                 normal[2] * tangent[0] - normal[0] * tangent[2],
                 normal[0] * tangent[1] - normal[1] * tangent[0]]
        ring = []
        for k in range(6):
            angle = 2 * math.pi * k / 6
            ring.append(fv([centre[i] + scale * (math.cos(angle) * tangent[i] + math.sin(angle) * other[i])
                            for i in range(3)]))
        for k in range(6):
            job = make_job(rng, fv(o), fv(d), [fv(centre), ring[k], ring[(k + 1) % 6]])
            job["group"] = group
            jobs.append(job)
        group += 1
    return jobs


def random_jobs(rng, count):
    jobs = []
    for _ in range(count):
        scale = 2.0 ** rng.randint(-20, 20)
        o = [rng.uniform(-1, 1) * scale for _ in range(3)]
        d = [rng.uniform(-1, 1) for _ in range(3)]
        if rng.random() < 0.15:
            d[rng.randint(0, 2)] = 0.0
        if rng.random() < 0.05:
            d = [0.0, 0.0, 0.0]
            d[rng.randint(0, 2)] = rng.choice([-1.0, 1.0])

        # a triangle around a point on the ray
        t_hit = rng.uniform(0, 4) * scale
        centre = [o[k] + d[k] * t_hit for k in range(3)]
        size = scale * 2.0 ** rng.randint(-6, 2)
        vertices = [fv([centre[k] + rng.uniform(-1, 1) * size for k in range(3)]) for _ in range(3)]
        if rng.random() < 0.03:
            vertices[rng.randint(0, 2)][rng.randint(0, 2)] = rng.choice([m.F32_NAN, m.F32_INF, 0xFF800000, 0x00000001])

        tmin = m.f32_bits(rng.choice([0.0, 0.0, rng.uniform(0, 3) * scale]))
        closest = rng.choice([m.F32_INF, m.f32_bits(rng.uniform(0, 6) * scale), m.f32_bits(t_hit)])
        job = make_job(rng, fv(o), fv(d), vertices, tmin=tmin, closest=closest,
                       cull_front=int(rng.random() < 0.15), cull_back=int(rng.random() < 0.15))
        job["delay"] = rng.choice([0, 0, 0, 1, 2, 5, 30])
        jobs.append(job)
    return jobs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    jobs = directed(rng) + random_jobs(rng, args.count)

    hits = 0
    groups = {}
    with open(args.output, "w") as handle:
        for index, job in enumerate(jobs):
            ray = job["ray"]

            # closest t at the interval test and at the output
            closest_interval = job["closest"]
            closest_output = job["closest"]
            if 0 <= job["forward_age"] <= INTERVAL_AGE:
                closest_interval = job["forward_t"]
            if 0 <= job["forward_age"] <= OUTPUT_AGE:
                closest_output = job["forward_t"]

            result = expected(job, closest_interval)
            hits += result is not None
            if job["group"]:
                groups.setdefault(job["group"], []).append(result is not None)
            fields = [index, job["group"], job["delay"], index % 256, flags_of(job), job["cookie"], job["park"],
                      ray.kz, ray.swap, *ray.origin, ray.shear_x, ray.shear_y, ray.shear_z,
                      job["tmin"], job["closest"], *job["vertices"][0], *job["vertices"][1], *job["vertices"][2],
                      job["prim_id"], job["opaque"], job["omm"], job["forward_age"] & 0xFF, job["forward_t"],
                      int(result is not None), *(result or (0, 0, 0, 0)), closest_output]
            handle.write(" ".join("%x" % field for field in fields) + "\n")

    # The model itself must hit every watertight group
    open_groups = sorted(group for group, outcomes in groups.items() if not any(outcomes))
    print("wrote %d triangle jobs, %d hits, %d watertight groups to %s" % (len(jobs), hits, len(groups), args.output))
    if open_groups:
        print("FAIL: the model hits no triangle of groups %s" % open_groups)
        sys.exit(1)


if __name__ == "__main__":
    main()
