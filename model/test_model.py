"""Salon-ITU reference model tests"""

import random
import sys

import numpy as np

import salon_model as m

# Set by --inject-error to prove that a wrong expectation fails the run.
INJECT = {"error": False}
INJECTED = {"conservative off-face case hits", "NaN closest t hits no child", "tmin * det of NaN misses"}


def f(x):
    return m.f32_bits(x)


def expect(condition, message):
    if INJECT["error"] and message in INJECTED:
        condition = not condition
    if not condition:
        raise AssertionError(message)


def unit_ray(origin, direction, tmin=0.0, tmax=float("inf"), slot=0):
    ray = m.make_ray(slot, [f(x) for x in origin], [f(x) for x in direction], f(tmin), f(tmax))
    reason, state, record = m.ray_load(ray)
    expect(reason == 0, "ray loads")
    return state, record


def test_rounding_matches_numpy():
    rng = np.random.default_rng(1)
    a = (rng.standard_normal(4000) * 2.0 ** rng.integers(-20, 20, 4000)).astype(np.float32)
    b = (rng.standard_normal(4000) * 2.0 ** rng.integers(-20, 20, 4000)).astype(np.float32)
    for x, y in zip(a, b):
        xb = int(np.float32(x).view(np.uint32))
        yb = int(np.float32(y).view(np.uint32))
        expect(m.f32_add(xb, yb) == int((x + y).view(np.uint32)), "add %r %r" % (x, y))
        expect(m.f32_mul(xb, yb) == int((x * y).view(np.uint32)), "mul %r %r" % (x, y))
        expect(m.reciprocal(xb) == int((np.float32(1) / x).view(np.uint32)), "recip %r" % x)


def test_number_rules():
    tiny = 0x00400000
    expect(m.f32_add(tiny, 0) == 0, "subnormal operand reads as zero")
    expect(m.f32_mul(f(2.0 ** -100), f(2.0 ** -27)) == 0, "subnormal result flushes")
    expect(m.f32_mul(f(-(2.0 ** -100)), f(2.0 ** -27)) == 0x80000000, "flush keeps the sign")
    expect(m.f32_mul(f(2.0 ** 100), f(2.0 ** 100)) == m.F32_INF, "overflow gives infinity")
    expect(m.f32_sub(m.F32_INF, m.F32_INF) == m.F32_NAN, "one NaN result")
    expect(m.f32_mul(f(2.0 ** 100), f(2.0 ** 100), m.RD) == 0x7F7FFFFF, "rd overflow stays finite")
    expect(m.f32_mul(f(2.0 ** -100), f(2.0 ** -27), m.RU) == m.F32_MIN_NORMAL, "ru tiny goes to min normal")
    expect(m.round_value(m.decode(f(1.0 + 2.0 ** -20)), m.RU, 12) == f(1.0 + 2.0 ** -11), "ru12")
    expect(m.round_value(m.decode(f(1.0 + 2.0 ** -20)), m.RD, 12) == f(1.0), "rd12")
    expect(m.product_difference(f(3.0), f(1.0 / 3), f(1.0), f(1.0)) != 0, "difference is exact before rounding")


def test_ray_load_and_rejects():
    state, record = unit_ray((0, 0, 0), (0.0, 0.0, -2.0), 1.0, 10.0)
    expect(state.kz == 2 and state.swap == 1, "major axis and winding swap")
    expect((state.kx, state.ky) == (1, 0), "swapped kx and ky")
    expect(state.rcp[0] == f(2.0 ** 64), "zero component reciprocal")
    expect(state.shear_z == f(-0.5), "Sz")
    expect(record == f(10.0) | 0xFFFFFFFF << 32, "initial hit record")
    org, direction, rcp = state.words()
    back = m.RayState.from_words(org, direction, rcp)
    expect(back.kz == 2 and back.swap == 1 and back.shear_x == state.shear_x, "state words round trip")
    cases = [
        (((f(float("nan")), 0, 0), (0, 0, f(1.0)), 0, f(1.0), 0), 1),
        (((0, 0, 0), (f(2.0 ** 64), 0, 0), 0, f(1.0), 0), 1),
        (((0, 0, 0), (0x00000001, 0x80000000, 0), 0, f(1.0), 0), 2),
        (((0, 0, 0), (0, 0, f(1.0)), f(-1.0), f(1.0), 0), 3),
        (((0, 0, 0), (0, 0, f(1.0)), f(2.0), f(1.0), 0), 3),
        (((0, 0, 0), (0, 0, f(1.0)), 0, m.F32_NAN, 0), 3),
        (((0, 0, 0), (0, 0, f(1.0)), 0, f(1.0), 1), 4),
        (((0, 0, 0), (0, 0, f(1.0)), 0x80000000, f(1.0), 0), 0),
    ]
    for (origin, direction, tmin, tmax, reserved), reason in cases:
        ray = m.make_ray(3, list(origin), list(direction), tmin, tmax, 0, reserved)
        expect(m.ray_load(ray)[0] == reason, "reject reason %d" % reason)


def off_face_node(mirror):
    children = [((0, 0, 0), (128, 255, 255)), ((0, 0, 0), (0, 0, 0)),
                ((0, 0, 0), (0, 0, 0)), ((0, 0, 0), (0, 0, 0))]
    if mirror:
        children[0] = ((128, 0, 0), (255, 255, 255))
    return m.make_node([f(-1024.0)] * 3, [3, 3, 3], children, 0b0001)


def test_conservative_off_face():
    for mirror in (False, True):
        direction = (-1.0, 1.0, 1.0) if mirror else (1.0, 1.0, 1.0)
        x = 2.0 ** -16 if mirror else -(2.0 ** -16)
        state, record = unit_ray((x, 0.0, 0.0), direction, 2.0 ** -17)
        mask, _ = m.box_test(off_face_node(mirror), state, m.F32_INF)
        expect(mask & 1 == 1, "conservative off-face case hits")
        expect(m.box_exact(off_face_node(mirror), state, m.F32_INF) & 1 == 1, "exact test hits")


def test_ray_on_face():
    state, _ = unit_ray((0.0, 0.5, 0.0), (0.0, 0.0, 1.0))
    line = m.make_node([f(-1.0), f(0.0), f(5.0)], [0, 0, 0],
                       [((0, 0, 0), (1, 1, 1))] * 4, 0b0001)
    expect(m.box_test(line, state, m.F32_INF)[0] == 1, "ray on a face hits")
    state, _ = unit_ray((0.0, 1.5, 0.0), (0.0, 0.0, 1.0))
    expect(m.box_test(line, state, m.F32_INF)[0] == 0, "parallel ray outside misses")


def test_box_nan_bounds():
    state, _ = unit_ray((0.0, 0.5, 0.0), (0.0, 0.0, 1.0))
    line = m.make_node([f(-1.0), f(0.0), f(5.0)], [0, 0, 0],
                       [((0, 0, 0), (1, 1, 1)), ((2, 0, 0), (3, 1, 1)),
                        ((0, 2, 0), (1, 3, 1)), ((1, 0, 0), (1, 1, 1))], 0b1111)
    expect(m.box_test(line, state, m.F32_INF)[0] == 0b1001, "finite bounds hit two children")
    mask, order = m.box_test(line, state, m.F32_NAN)
    expect(mask == 0, "NaN closest t hits no child")
    expect(order == 0b11100100, "missed children in child order")
    expect(m.box_exact(line, state, m.F32_NAN) == 0, "exact test with a NaN closest t")

    # tmin is NaN only in a state word that no ray load writes
    state.tmin = m.F32_NAN
    expect(m.box_test(line, state, m.F32_INF)[0] == 0, "NaN tmin hits no child")


def test_box_order_and_superset():
    rng = random.Random(5)
    for _ in range(300):
        origin = [rng.uniform(-8, 8) for _ in range(3)]
        direction = [rng.choice([0.0, rng.uniform(-1, 1)]) for _ in range(3)]
        if not any(direction):
            direction[2] = 1.0
        state, _ = unit_ray(origin, direction)
        children = []
        for _ in range(4):
            low = [rng.randrange(0, 200) for _ in range(3)]
            high = [q + rng.randrange(0, 56) for q in low]
            children.append((low, high))
        line = m.make_node([f(rng.uniform(-8, 0)) for _ in range(3)],
                           [rng.randrange(-6, -2) for _ in range(3)], children, rng.randrange(16))
        closest = f(rng.choice([1.0, 5.0, float("inf")]))
        mask, order = m.box_test(line, state, closest)
        exact = m.box_exact(line, state, closest)
        expect(exact & ~mask == 0, "box test is a superset of the exact test")
        picked = [(order >> (2 * k)) & 3 for k in range(4)]
        expect(sorted(picked) == [0, 1, 2, 3], "order is a permutation")


def test_triangle_hit_and_watertight():
    state, record = unit_ray((0.25, 0.25, -5.0), (0.0, 0.0, 1.0))
    tri = m.make_triangle([[f(0), f(0), 0], [f(1), f(0), 0], [f(0), f(1), 0]], 7)
    hit = m.tri_test(tri, state, record & 0xFFFFFFFF)
    expect(hit is not None and hit[4] == f(5.0), "hit at t = 5")
    expect(hit[5] == f(0.5) and hit[6] == f(0.25), "barycentrics weight A and B")
    expect(m.tri_test(tri, state, f(4.0)) is None, "closest t cuts the hit")
    expect(m.tri_test(tri, state, f(100.0), m.FLAG_CULL_FRONT | m.FLAG_CULL_BACK) is None, "cull both")
    # a ray through the shared edge of two triangles hits at least one
    rng = random.Random(3)
    for _ in range(200):
        s = rng.randrange(1 << 20) / (1 << 20)
        dx = rng.randrange(-64, 65) / 1024
        dy = rng.randrange(-64, 65) / 1024
        state, _ = unit_ray((s - 3 * dx, 1.0 - s - 3 * dy, -3.0), (dx, dy, 1.0))
        first = m.make_triangle([[f(0), f(0), 0], [f(1), f(0), 0], [f(0), f(1), 0]], 1)
        second = m.make_triangle([[f(1), f(0), 0], [f(1), f(1), 0], [f(0), f(1), 0]], 2)
        hits = [m.tri_test(t, state, m.F32_INF) is not None for t in (first, second)]
        expect(any(hits), "shared edge is watertight")
    flat = m.make_triangle([[f(0), f(0), 0], [f(1), f(1), 0], [f(2), f(2), 0]], 3)
    state, _ = unit_ray((0.5, 0.5, -1.0), (0.0, 0.0, 1.0))
    expect(m.tri_test(flat, state, m.F32_INF) is None, "zero determinant misses")


def test_triangle_special_products():
    state, record = unit_ray((0.0, 0.0, 0.0), (0.0, 0.0, 0.5))
    expect(state.shear_x == 0 and state.shear_z == f(2.0), "zero shear constant")
    rim = [[f(-1.0), f(0.0), f(1.0)], [f(1.0), f(0.0), f(1.0)]]
    finite = m.make_triangle([[f(0.0), f(-1.0), f(1e30)]] + rim, 1)
    overflow = m.make_triangle([[f(0.0), f(-1.0), f(3e38)]] + rim, 2)
    infinite = m.make_triangle([[f(0.0), f(-1.0), m.F32_INF]] + rim, 3)
    hit = m.tri_test(finite, state, record & 0xFFFFFFFF)
    expect(hit is not None and hit[1] == 0 and hit[4] == f(2.0), "zero edge function with a far vertex hits")
    expect(m.tri_test(overflow, state, m.F32_INF) is None, "zero times an overflowed Az is NaN")
    expect(m.tri_test(infinite, state, m.F32_INF) is None, "zero shear times an infinite z is NaN")
    state, _ = unit_ray((0.0, 0.0, 0.0), (0.0, 0.0, 1.0), 4.0, 4.0)
    plane = m.make_triangle([[f(-1.0), f(-1.0), f(4.0)], [f(2.0), f(-1.0), f(4.0)],
                             [f(-1.0), f(2.0), f(4.0)]], 4)
    expect(m.tri_test(plane, state, f(4.0)) is not None, "T equal to both bounds passes")
    expect(m.tri_test(plane, state, f(4.0) - 1) is None, "T one step above tc * det misses")


def test_triangle_nan_interval_bounds():
    big = f(1e20)
    state, _ = unit_ray((0.0, 0.0, 0.0), (0.0, 0.0, 1.0), 0.0, 10.0)
    wide = m.make_triangle([[f(-1e20), f(-1e20), f(2.0)], [f(0.0), big, f(2.0)],
                            [big, f(-1e20), f(2.0)]], 5)
    t_num, u, v, det = m.tri_geometry(wide, state, 0)
    expect(det == m.F32_INF and t_num == m.F32_INF, "overflowed edge functions give infinite det and T")
    expect(m.f32_mul(state.tmin, det) == m.F32_NAN, "zero tmin times infinite det is NaN")
    expect(not m.tri_interval(t_num, det, state.tmin, f(10.0)), "tmin * det of NaN misses")
    expect(m.tri_test(wide, state, f(10.0)) is None, "infinite det with zero tmin misses")
    expect(not m.tri_interval(f(3.0), m.F32_INF, f(1.0), 0), "tc * det of NaN misses")
    expect(not m.tri_interval(f(-3.0), 0xFF800000, f(1.0), 0), "tc * det of NaN misses below zero")
    expect(m.tri_interval(m.F32_INF, m.F32_INF, f(1.0), f(10.0)), "infinite T within infinite bounds passes")

    # the same triangle with tmin above zero keeps its bounds
    state, _ = unit_ray((0.0, 0.0, 0.0), (0.0, 0.0, 1.0), 0.5, 10.0)
    expect(m.tri_test(wide, state, f(10.0)) is not None, "infinite det with tmin above zero passes")


def test_micromap_index_and_decode():
    for level in range(5):
        n = 1 << level
        seen = set()
        for j in range(n):
            for i in range(n - j):
                for inverted in (False, True):
                    if inverted and i + j == n - 1:
                        continue
                    third = (2.0 if inverted else 1.0) / 3.0
                    u = (i + third) / n
                    v = (j + third) / n
                    seen.add(m.omm_index(f(u), f(v), level))
        expect(seen == set(range(4 ** level)), "index covers level %d" % level)
    rng = random.Random(9)
    for level in range(5):
        states = [rng.choice([0, 1, 2, 3, 3, 3]) for _ in range(4 ** level)]
        if level == 4:
            states = sorted(states)
        line = m.omm_encode_runs(states)
        expect(m.omm_decode(line, level, 1) == states, "run-length round trip")
        expect(m.omm_decode(m.omm_encode_plain(states), level, 0) == states, "plain round trip")
    expect(m.omm_decode(0, 2, 1) == [0] * 16, "zero codes are single transparent states")
    expect(m.omm_decode(0b1111100, 1, 1) == [0, 0, 0, 0], "a run past the last state is cut")


def main():
    if "--inject-error" in sys.argv:
        INJECT["error"] = True
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print("pass", test.__name__)
        except (AssertionError, ValueError) as error:
            failed += 1
            print("FAIL", test.__name__, error)
    print("%d of %d model tests failed" % (failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
