"""Salon-ITU reference model"""

from fractions import Fraction
from functools import lru_cache

import numpy as np

# rounding modes
RNE = 0
RD = 1
RU = 2

F32_NAN = 0x7FC00000
F32_INF = 0x7F800000
F32_ONE = 0x3F800000
F32_MIN_NORMAL = 0x00800000

# exact value kinds
ZERO = 0
FINITE = 1
INF = 2
NAN = 3

RAY_LOADED = 0
REJECT_COMPONENT = 1
REJECT_ZERO_DIRECTION = 2
REJECT_INTERVAL = 3
REJECT_RESERVED = 4

# opacity routes of a passing candidate
ROUTE_COMMIT = 0
ROUTE_ANYHIT = 1
ROUTE_TRANSPARENT = 2

# command flags
FLAG_FORCE_OPAQUE = 1
FLAG_FORCE_NON_OPAQUE = 2
FLAG_CULL_BACK = 4
FLAG_CULL_FRONT = 8

# result kinds and triangle outcomes
RES_NODE = 0
RES_TRIANGLE = 1
RES_READOUT = 2
RES_RELEASED = 3
RES_LOADED = 4
RES_REJECTED = 5
OUT_MISS = 0
OUT_COMMITTED = 1
OUT_NOT_CLOSER = 2
OUT_DISCARDED = 3


# ---------------------------------------------------------------------------
# binary32 helpers

def f32_bits(x):
    """Bits of a Python number converted to binary32 (numpy rounding)."""
    return int(np.array([x], dtype=np.float32).view(np.uint32)[0])


def f32_value(bits):
    """Python float of binary32 bits, as stored (no flushing)."""
    return float(np.array([bits & 0xFFFFFFFF], dtype=np.uint32).view(np.float32)[0])


def is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def is_subnormal(bits):
    return (bits >> 23) & 0xFF == 0 and bits & 0x7FFFFF != 0


def flush(bits):
    """Read an operand: subnormals become zero of the same sign."""
    if is_subnormal(bits):
        return bits & 0x80000000
    return bits


def canonical(bits):
    """Flushed operand, with every NaN written as the one NaN result."""
    if is_nan(bits):
        return F32_NAN
    return flush(bits)


def _power(k):
    if k >= 0:
        return Fraction(1 << k)
    return Fraction(1, 1 << -k)


@lru_cache(maxsize=1 << 16)
def decode(bits):
    """Exact value of binary32 bits as (kind, sign, magnitude)."""
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        if fraction:
            return (NAN, 0, None)
        return (INF, sign, None)
    if exponent == 0:
        return (ZERO, sign, None)
    return (FINITE, sign, (fraction | 0x800000) * _power(exponent - 150))


def exact(sign, magnitude):
    if magnitude == 0:
        return (ZERO, sign, None)
    return (FINITE, sign, magnitude)


def exact_from_fraction(x):
    if x == 0:
        return (ZERO, 0, None)
    return (FINITE, 1 if x < 0 else 0, abs(x))


def value_key(v):
    """Sort key of an exact value: a Fraction or a float infinity."""
    kind, sign, magnitude = v
    if kind == NAN:
        raise ValueError("NaN has no order")
    if kind == INF:
        return float("-inf") if sign else float("inf")
    if kind == ZERO:
        return Fraction(0)
    return -magnitude if sign else magnitude


def key(bits):
    return value_key(decode(bits))


def _round_magnitude(sign, magnitude, mode, precision):
    numerator = magnitude.numerator
    denominator = magnitude.denominator
    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        below = numerator < denominator << exponent
    else:
        below = numerator << -exponent < denominator
    if below:
        exponent -= 1
    shift = exponent - (precision - 1)
    if shift >= 0:
        significand, remainder = divmod(numerator, denominator << shift)
        half = denominator << shift
    else:
        significand, remainder = divmod(numerator << -shift, denominator)
        half = denominator
    if mode == RNE:
        up = 2 * remainder > half or (2 * remainder == half and significand & 1)
    elif mode == RD:
        up = remainder != 0 and sign == 1
    else:
        up = remainder != 0 and sign == 0
    if up:
        significand += 1
        if significand == 1 << precision:
            significand >>= 1
            exponent += 1
    away = (mode == RU and sign == 0) or (mode == RD and sign == 1)
    if exponent > 127:
        if mode == RNE or away:
            return (sign << 31) | F32_INF
        significand = (1 << precision) - 1
        exponent = 127
    if exponent < -126:
        if mode != RNE and away:
            return (sign << 31) | F32_MIN_NORMAL
        return sign << 31
    fraction = (significand << (24 - precision)) - (1 << 23)
    return (sign << 31) | ((exponent + 127) << 23) | fraction


def round_value(v, mode=RNE, precision=24):
    """Round an exact value once to binary32 bits.

    precision 12 gives the box lanes' 12-bit significands. Results below the
    smallest normal go to zero (RNE) or to zero or the smallest normal in the
    direction of a directed rounding; overflow goes to infinity, or to the
    largest finite value where the direction does not allow infinity.
    """
    kind, sign, magnitude = v
    if kind == NAN:
        return F32_NAN
    if kind == INF:
        return (sign << 31) | F32_INF
    if kind == ZERO:
        return sign << 31
    return _round_magnitude(sign, magnitude, mode, precision)


def negate(v):
    kind, sign, magnitude = v
    if kind == NAN:
        return v
    return (kind, sign ^ 1, magnitude)


def add_exact(a, b, mode=RNE):
    """Exact sum with the IEEE rules for specials and for the sign of zero."""
    if a[0] == NAN or b[0] == NAN:
        return (NAN, 0, None)
    if a[0] == INF and b[0] == INF:
        if a[1] != b[1]:
            return (NAN, 0, None)
        return a
    if a[0] == INF:
        return a
    if b[0] == INF:
        return b
    if a[0] == ZERO and b[0] == ZERO:
        if a[1] == b[1]:
            return a
        return (ZERO, 1 if mode == RD else 0, None)
    if a[0] == ZERO:
        return b
    if b[0] == ZERO:
        return a
    total = value_key(a) + value_key(b)
    if total == 0:
        return (ZERO, 1 if mode == RD else 0, None)
    return exact_from_fraction(total)


def mul_exact(a, b):
    if a[0] == NAN or b[0] == NAN:
        return (NAN, 0, None)
    sign = a[1] ^ b[1]
    if a[0] == INF or b[0] == INF:
        if a[0] == ZERO or b[0] == ZERO:
            return (NAN, 0, None)
        return (INF, sign, None)
    if a[0] == ZERO or b[0] == ZERO:
        return (ZERO, sign, None)
    return (FINITE, sign, a[2] * b[2])


def f32_add(a, b, mode=RNE):
    return round_value(add_exact(decode(a), decode(b), mode), mode)


def f32_sub(a, b, mode=RNE):
    return round_value(add_exact(decode(a), negate(decode(b)), mode), mode)


def f32_mul(a, b, mode=RNE):
    return round_value(mul_exact(decode(a), decode(b)), mode)


def reciprocal(bits):
    """rne(1 / x) under the number rules."""
    kind, sign, magnitude = decode(bits)
    if kind == NAN:
        return F32_NAN
    if kind == INF:
        return sign << 31
    if kind == ZERO:
        return (sign << 31) | F32_INF
    return _round_magnitude(sign, 1 / magnitude, RNE, 24)


def product_difference(a, b, c, d):
    """rne(a*b - c*d) with exact products and one rounding."""
    first = mul_exact(decode(a), decode(b))
    second = mul_exact(decode(c), decode(d))
    return round_value(add_exact(first, negate(second), RNE), RNE)


def less(a, b):
    if is_nan(a) or is_nan(b):
        return False
    return key(a) < key(b)


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# ---------------------------------------------------------------------------
# ray load

class RayState:
    """Decoded ray state, as held in u_ray_org, u_ray_dir and u_ray_rcp."""

    def __init__(self, origin, direction, rcp, tmin, kz, swap, shear_x, shear_y):
        self.origin = list(origin)
        self.direction = list(direction)
        self.rcp = list(rcp)
        self.tmin = tmin
        self.kz = kz
        self.swap = swap
        kx = (kz + 1) % 3
        ky = (kx + 1) % 3
        if swap:
            kx, ky = ky, kx
        self.kx = kx
        self.ky = ky
        self.shear_x = shear_x
        self.shear_y = shear_y
        self.shear_z = rcp[kz]

    def words(self):
        """The three 128-bit state words (org, dir, rcp)."""
        org = self.origin[0] | self.origin[1] << 32 | self.origin[2] << 64
        org |= (self.tmin | self.swap << 31) << 96
        direction = self.direction[0] | self.direction[1] << 32 | self.direction[2] << 64
        direction |= (self.shear_x | (self.kz & 1) << 30) << 96
        rcp = self.rcp[0] | self.rcp[1] << 32 | self.rcp[2] << 64
        rcp |= (self.shear_y | (self.kz >> 1) << 30) << 96
        return org, direction, rcp

    @classmethod
    def from_words(cls, org, direction, rcp):
        origin = [field(org, 32 * a, 32) for a in range(3)]
        dir_bits = [field(direction, 32 * a, 32) for a in range(3)]
        rcp_bits = [field(rcp, 32 * a, 32) for a in range(3)]
        tmin_word = field(org, 96, 32)
        sx_word = field(direction, 96, 32)
        sy_word = field(rcp, 96, 32)
        kz = (sx_word >> 30 & 1) | (sy_word >> 30 & 1) << 1
        return cls(origin, dir_bits, rcp_bits, tmin_word & 0x7FFFFFFF, kz,
                   tmin_word >> 31, sx_word & ~(1 << 30), sy_word & ~(1 << 30))


def ray_fields(ray):
    slot = field(ray, 0, 8)
    origin = [field(ray, 8 + 32 * a, 32) for a in range(3)]
    direction = [field(ray, 104 + 32 * a, 32) for a in range(3)]
    tmin = field(ray, 200, 32)
    tmax = field(ray, 232, 32)
    cookie = field(ray, 264, 10)
    reserved = field(ray, 274, 14)
    return slot, origin, direction, tmin, tmax, cookie, reserved


def make_ray(slot, origin, direction, tmin, tmax, cookie=0, reserved=0):
    """Pack a 288-bit ray from binary32 bits."""
    ray = slot & 0xFF
    for a in range(3):
        ray |= (origin[a] & 0xFFFFFFFF) << (8 + 32 * a)
        ray |= (direction[a] & 0xFFFFFFFF) << (104 + 32 * a)
    ray |= (tmin & 0xFFFFFFFF) << 200
    ray |= (tmax & 0xFFFFFFFF) << 232
    ray |= (cookie & 0x3FF) << 264
    ray |= (reserved & 0x3FFF) << 274
    return ray


def _component_illegal(bits):
    # NaN, infinity or a magnitude of at least 2^64
    return (bits >> 23) & 0xFF >= 127 + 64


def ray_load(ray):
    """Check and set up a 288-bit ray.

    Returns (reason, state, hit_record): reason 0 with the RayState and the
    initial 128-bit hit record, or the reject reason with None for both.
    Where a ray breaks several rules, the lowest reason is given.
    """
    _, origin, direction, tmin, tmax, _, reserved = ray_fields(ray)
    origin = [flush(b) for b in origin]
    direction = [flush(b) for b in direction]
    tmin = flush(tmin)
    tmax = flush(tmax)
    if any(_component_illegal(b) for b in origin + direction):
        return REJECT_COMPONENT, None, None
    if all(b & 0x7FFFFFFF == 0 for b in direction):
        return REJECT_ZERO_DIRECTION, None, None
    if is_nan(tmin) or is_nan(tmax) or key(tmin) < 0 or key(tmin) > key(tmax):
        return REJECT_INTERVAL, None, None
    if reserved:
        return REJECT_RESERVED, None, None
    tmin &= 0x7FFFFFFF

    magnitudes = [key(b & 0x7FFFFFFF) for b in direction]
    kz = 0
    for a in (1, 2):
        if magnitudes[a] > magnitudes[kz]:
            kz = a
    swap = direction[kz] >> 31

    rcp = []
    for a in range(3):
        d = direction[a]
        if d & 0x7FFFFFFF == 0:
            d = (d & 0x80000000) | ((127 - 64) << 23)
        rcp.append(reciprocal(d))
    state = RayState(origin, direction, rcp, tmin, kz, swap, 0, 0)
    state.shear_x = f32_mul(direction[state.kx], state.shear_z)
    state.shear_y = f32_mul(direction[state.ky], state.shear_z)
    hit_record = tmax | 0xFFFFFFFF << 32
    return RAY_LOADED, state, hit_record


# ---------------------------------------------------------------------------
# box test

NODE_VALID_LOW = 312


def node_fields(line):
    origin = [field(line, 32 * a, 32) for a in range(3)]
    exponents = []
    for a in range(3):
        e = field(line, 96 + 8 * a, 8)
        exponents.append(e - 256 if e >= 128 else e)
    children = []
    for c in range(4):
        word = field(line, 120 + 48 * c, 48)
        low = [field(word, 8 * a, 8) for a in range(3)]
        high = [field(word, 24 + 8 * a, 8) for a in range(3)]
        children.append((low, high))
    valid = field(line, NODE_VALID_LOW, 4)
    return origin, exponents, children, valid


def make_node(origin, exponents, children, valid):
    """Pack a node line; children are (low[3], high[3]) of 8-bit q values."""
    line = 0
    for a in range(3):
        line |= (origin[a] & 0xFFFFFFFF) << (32 * a)
        line |= (exponents[a] & 0xFF) << (96 + 8 * a)
    for c, (low, high) in enumerate(children):
        word = 0
        for a in range(3):
            word |= (low[a] & 0xFF) << (8 * a)
            word |= (high[a] & 0xFF) << (24 + 8 * a)
        line |= word << (120 + 48 * c)
    line |= (valid & 0xF) << NODE_VALID_LOW
    return line


RCP_ZERO_DIRECTION = (127 + 64) << 23


def box_slabs(line, ray):
    """Per child, the entry and exit sort keys after the three axes."""
    origin, exponents, children, _ = node_fields(line)
    entries = [float("-inf")] * 4
    exits = [float("inf")] * 4
    for a in range(3):
        p = flush(origin[a])
        o = ray.origin[a]
        r = ray.rcp[a]
        positive = r >> 31 == 0
        diff_down = f32_sub(p, o, RD)
        diff_up = f32_sub(p, o, RU)
        if positive:
            node_entry = f32_mul(diff_down, r, RD)
            node_exit = f32_mul(diff_up, r, RU)
        else:
            node_entry = f32_mul(diff_up, r, RD)
            node_exit = f32_mul(diff_down, r, RU)
        rcp_down = value_key(decode(round_value(decode(r), RD, 12)))
        rcp_up = value_key(decode(round_value(decode(r), RU, 12)))
        scale = _power(exponents[a])
        zero_direction = r & 0x7FFFFFFF == RCP_ZERO_DIRECTION
        for c, (low, high) in enumerate(children):
            q_entry = low[a] if positive else high[a]
            q_exit = high[a] if positive else low[a]
            child_entry = exact_from_fraction(q_entry * scale * rcp_down)
            child_exit = exact_from_fraction(q_exit * scale * rcp_up)
            if child_entry[0] == ZERO:
                child_entry = (ZERO, r >> 31, None)
            if child_exit[0] == ZERO:
                child_exit = (ZERO, r >> 31, None)
            entry_bits = round_value(add_exact(decode(node_entry), child_entry, RD), RD, 12)
            exit_bits = round_value(add_exact(decode(node_exit), child_exit, RU), RU, 12)
            entry = float("-inf") if is_nan(entry_bits) else key(entry_bits)
            exit_ = float("inf") if is_nan(exit_bits) else key(exit_bits)
            if zero_direction and entry <= 0 and exit_ >= 0:
                entry = float("-inf")
                exit_ = float("inf")
            entries[c] = max(entries[c], entry)
            exits[c] = min(exits[c], exit_)
    return entries, exits


def box_order(mask, entries):
    """8-bit child order field for a hit mask."""
    hits = sorted((entries[c], c) for c in range(4) if mask >> c & 1)
    order = [c for _, c in hits] + [c for c in range(4) if not mask >> c & 1]
    value = 0
    for position, c in enumerate(order):
        value |= c << (2 * position)
    return value


def box_test(node_line, ray_state, closest_t):
    """Bit-exact node result: (mask, order)."""
    _, _, _, valid = node_fields(node_line)
    entries, exits = box_slabs(node_line, ray_state)

    # NaN bounds fail every comparison
    if is_nan(ray_state.tmin) or is_nan(closest_t):
        return 0, box_order(0, entries)

    tmin = key(ray_state.tmin)
    closest = key(closest_t)
    mask = 0
    for c in range(4):
        if valid >> c & 1 and entries[c] <= exits[c] and exits[c] >= tmin and entries[c] <= closest:
            mask |= 1 << c
    return mask, box_order(mask, entries)


def box_exact(node_line, ray_state, closest_t):
    """Hit mask of the exact real-number slab test.

    A nonzero direction component uses the ray's stored reciprocal exactly,
    and a zero one the exact parallel-ray rule (origin within the closed
    slab). A child with a non-finite node origin is counted as a miss.
    """
    origin, exponents, children, valid = node_fields(node_line)
    if is_nan(ray_state.tmin) or is_nan(closest_t):
        return 0
    tmin = key(ray_state.tmin)
    closest = key(closest_t)
    mask = 0
    for c, (low, high) in enumerate(children):
        if not valid >> c & 1:
            continue
        entry = float("-inf")
        exit_ = float("inf")
        finite = True
        for a in range(3):
            p = decode(flush(origin[a]))
            if p[0] in (NAN, INF):
                finite = False
                break
            p = value_key(p)
            o = key(ray_state.origin[a])
            scale = _power(exponents[a])
            plane_low = p + low[a] * scale
            plane_high = p + high[a] * scale
            if ray_state.direction[a] & 0x7FFFFFFF == 0:
                if not plane_low <= o <= plane_high:
                    entry = float("inf")
                    exit_ = float("-inf")
                continue
            r = key(ray_state.rcp[a])
            first = (plane_low - o) * r
            second = (plane_high - o) * r
            entry = max(entry, min(first, second))
            exit_ = min(exit_, max(first, second))
        if finite and entry <= exit_ and exit_ >= tmin and entry <= closest:
            mask |= 1 << c
    return mask


# ---------------------------------------------------------------------------
# triangle test

def tri_fields(line):
    vertices = [[field(line, 96 * v + 32 * a, 32) for a in range(3)] for v in range(3)]
    prim = field(line, 288, 32)
    opaque = field(line, 320, 1)
    has_omm = field(line, 321, 1)
    level = min(field(line, 322, 3), 4)
    omm_format = field(line, 325, 1)
    omm_address = field(line, 326, 40)
    return vertices, prim, opaque, has_omm, level, omm_format, omm_address


def make_triangle(vertices, prim, opaque=1, has_omm=0, level=0, omm_format=0, omm_address=0):
    line = 0
    for v in range(3):
        for a in range(3):
            line |= (vertices[v][a] & 0xFFFFFFFF) << (96 * v + 32 * a)
    line |= (prim & 0xFFFFFFFF) << 288
    line |= (opaque & 1) << 320
    line |= (has_omm & 1) << 321
    line |= (level & 7) << 322
    line |= (omm_format & 1) << 325
    line |= (omm_address & ((1 << 40) - 1)) << 326
    return line


def tri_geometry(tri_line, ray_state, flags):
    """Steps 1 to 6 of the triangle test.

    Returns None for a miss that no closest t can change, else (T, U, V, det).
    """
    vertices = tri_fields(tri_line)[0]
    ray = ray_state
    sheared = []
    for vertex in vertices:
        translated = [f32_sub(flush(vertex[a]), ray.origin[a]) for a in range(3)]
        vz = translated[ray.kz]
        x = f32_sub(translated[ray.kx], f32_mul(ray.shear_x, vz))
        y = f32_sub(translated[ray.ky], f32_mul(ray.shear_y, vz))
        z = f32_mul(ray.shear_z, vz)
        sheared.append((x, y, z))
    (ax, ay, az), (bx, by, bz), (cx, cy, cz) = sheared
    u = product_difference(cx, by, cy, bx)
    v = product_difference(ax, cy, ay, cx)
    w = product_difference(bx, ay, by, ax)
    if is_nan(u) or is_nan(v) or is_nan(w):
        return None
    keys = [key(u), key(v), key(w)]
    if min(keys) < 0 < max(keys):
        return None
    det = f32_add(f32_add(u, v), w)
    if is_nan(det) or key(det) == 0:
        return None
    if key(det) < 0 and flags & FLAG_CULL_BACK:
        return None
    if key(det) > 0 and flags & FLAG_CULL_FRONT:
        return None
    t_num = f32_add(f32_add(f32_mul(u, az), f32_mul(v, bz)), f32_mul(w, cz))
    if is_nan(t_num):
        return None
    return t_num, u, v, det


def tri_interval(t_num, det, tmin, closest_t):
    """Step 7: the interval test against tmin and the closest t."""
    low = f32_mul(tmin, det)
    high = f32_mul(closest_t, det)

    # NaN bounds fail their comparison
    if is_nan(low) or is_nan(high):
        return False

    low = key(low)
    high = key(high)
    t = key(t_num)
    if key(det) > 0:
        return t >= low and t <= high
    return t <= low and t >= high


def tri_divide(t_num, u, v, det):
    """Step 8: t, u and v of a passing candidate."""
    q = reciprocal(det)
    return f32_mul(t_num, q), f32_mul(u, q), f32_mul(v, q)


def tri_test(tri_line, ray_state, closest_t, flags=0):
    """None for a miss, else (T, U, V, det, t, u, v) as binary32 bits."""
    geometry = tri_geometry(tri_line, ray_state, flags)
    if geometry is None:
        return None
    t_num, u, v, det = geometry
    if not tri_interval(t_num, det, ray_state.tmin, closest_t):
        return None
    return (t_num, u, v, det) + tri_divide(t_num, u, v, det)


# ---------------------------------------------------------------------------
# opacity and micromaps

def omm_decode(line, level, omm_format):
    """The 4^level 2-bit states of a micromap line."""
    level = min(level, 4)
    count = 4 ** level
    if omm_format == 0:
        return [field(line, 2 * i, 2) for i in range(count)]
    states = []
    position = 0
    while len(states) < count:
        if position + 3 > 512:
            break
        state = field(line, position, 2)
        if not field(line, position + 2, 1):
            states.append(state)
            position += 3
            continue
        if position + 7 > 512:
            break
        run = field(line, position + 3, 4) + 2
        states.extend([state] * min(run, count - len(states)))
        position += 7
    states.extend([3] * (count - len(states)))
    return states


def omm_encode_runs(states):
    """Run-length line for a list of states (the shortest greedy coding)."""
    line = 0
    position = 0
    i = 0
    while i < len(states):
        run = 1
        while i + run < len(states) and states[i + run] == states[i] and run < 17:
            run += 1
        if run >= 2:
            code = states[i] | 4 | (run - 2) << 3
            width = 7
        else:
            code = states[i]
            width = 3
            run = 1
        if position + width > 512:
            raise ValueError("micromap does not fit in a line")
        line |= code << position
        position += width
        i += run
    return line


def omm_encode_plain(states):
    line = 0
    for i, state in enumerate(states):
        line |= state << (2 * i)
    return line


def _fixed16(bits):
    if is_nan(bits):
        return 0
    value = key(flush(bits))
    if value <= 0:
        return 0
    if value >= 1:
        return 1 << 16
    return int(value * (1 << 16))


def omm_index(u, v, level):
    """Subtriangle index of binary32 barycentrics u and v."""
    level = min(level, 4)
    n = 1 << level
    uq = _fixed16(u)
    vq = _fixed16(v)
    s = 16 - level
    i = min(uq >> s, n - 1)
    j = min(vq >> s, n - 1)
    inverted = False
    if i + j > n - 1:
        j = n - 1 - i
    elif i + j < n - 1:
        inverted = (uq % (1 << s)) + (vq % (1 << s)) >= 1 << s
    return j * (2 * n - j) + 2 * i + (1 if inverted else 0)


def opacity_route(flags, opaque, state=None):
    """Route of a passing candidate.

    state is the subtriangle state when the micromap is used (present,
    enabled and the ray not forced opaque), else None.
    """
    if flags & FLAG_FORCE_OPAQUE:
        return ROUTE_COMMIT
    non_opaque = bool(flags & FLAG_FORCE_NON_OPAQUE)
    if state is not None:
        if state == 0:
            return ROUTE_TRANSPARENT
        if state == 1 and not non_opaque:
            return ROUTE_COMMIT
        return ROUTE_ANYHIT
    if opaque and not non_opaque:
        return ROUTE_COMMIT
    return ROUTE_ANYHIT


# ---------------------------------------------------------------------------
# command-level simulation

class Command:
    """One command of a case and what its result may be."""

    def __init__(self, index, kind, slot, flags, cookie, address):
        self.index = index
        self.kind = kind
        self.slot = slot
        self.flags = flags
        self.cookie = cookie
        self.address = address
        self.batch = None
        self.window = False
        # node
        self.mask_low = 0
        self.mask_high = 0
        self.mask_exact = 0
        self.order_high = 0
        # triangle
        self.geometry = None
        self.candidate = False
        self.pass_low = False
        self.pass_high = False
        self.may_direct = False
        self.may_anyhit = False
        self.direct_commits = False
        self.not_closer_ok = False
        self.t = self.u = self.v = 0
        self.prim = 0
        self.accept = True
        self.end_search = False
        self.delay = 0
        self.route = None
        # readout
        self.record = None
        self.tracked = False

    def word(self):
        return (self.kind << 62 | (self.slot & 0xFF) << 54 | (self.flags & 0xF) << 50
                | (self.cookie & 0x3FF) << 40 | (self.address & ((1 << 40) - 1)))


class Batch:
    """Tests of one ray between two points where all its results are back."""

    def __init__(self, slot, ray, record):
        self.slot = slot
        self.ray = ray
        self.start_record = record
        self.commands = []
        self.end_search = False


class Simulator:
    """Expected results of a case, command by command.

    Commands are taken in program order. The tests of one ray between two
    readouts (a batch) may complete in any order, so each test is judged
    against the closest t at the batch start (the largest it can see) and at
    the batch end (the smallest). The shader's responses follow each
    triangle's policy, and a micromap triangle's policy follows its state, so
    the closest hit at the batch end does not depend on order or on whether
    the micromap was decoded in time.
    """

    def __init__(self, memory):
        self.memory = memory
        self.rays = {}
        self.records = {}
        self.batches = {}
        self.commands = []
        self.omm_enable = True
        self._last_tracked = {}

    def load(self, ray):
        reason, state, record = ray_load(ray)
        slot = field(ray, 0, 8)
        if reason == RAY_LOADED:
            self._close(slot)
            self.rays[slot] = state
            self.records[slot] = record
            self.batches[slot] = Batch(slot, state, record)
        return reason

    def _batch(self, slot):
        if slot not in self.batches:
            raise ValueError("slot %d is not loaded" % slot)
        return self.batches[slot]

    def command(self, kind, slot, flags, cookie, address, accept=True, end_search=False,
                delay=0, omm_strict=False, window=False):
        command = Command(len(self.commands), kind, slot, flags, cookie, address)
        command.window = window
        command.accept = accept
        command.end_search = end_search
        command.delay = delay
        command.omm_strict = omm_strict
        self.commands.append(command)
        if kind in (0, 1):
            batch = self._batch(slot)
            command.batch = batch
            batch.commands.append(command)
            if kind == 1:
                self._triangle_setup(command, batch.ray)
        elif kind == 2:
            self._close(slot)
            command.record = self.records[slot]
            command.tracked = self._last_tracked.get(slot, False)
            self.batches[slot] = Batch(slot, self.rays[slot], self.records[slot])
        else:
            self._close(slot)
            self.batches.pop(slot, None)
        return command

    def _triangle_setup(self, command, ray):
        line = self.memory[command.address]
        geometry = tri_geometry(line, ray, command.flags)
        vertices, prim, opaque, has_omm, level, omm_format, omm_address = tri_fields(line)
        command.prim = prim
        if geometry is None:
            return
        command.geometry = geometry
        command.candidate = True
        t_num, u, v, det = geometry
        command.t, command.u, command.v = tri_divide(t_num, u, v, det)
        state = None
        uses_omm = has_omm and self.omm_enable and not command.flags & FLAG_FORCE_OPAQUE
        if uses_omm:
            states = omm_decode(self.memory[omm_address], level, omm_format)
            state = states[omm_index(command.u, command.v, level)]
        command.route = opacity_route(command.flags, opaque, state)
        command.may_direct = command.route != ROUTE_ANYHIT
        command.may_anyhit = command.route == ROUTE_ANYHIT
        command.direct_commits = command.route == ROUTE_COMMIT
        if uses_omm:
            # the shader resolves an undecoded micromap the way its state would
            command.accept = state in (1, 3)
            if not command.omm_strict:
                command.may_anyhit = True
        if command.end_search:
            command.batch.end_search = True

    def _commits(self, command):
        if not command.candidate:
            return False
        if command.route == ROUTE_COMMIT:
            return True
        if command.route == ROUTE_ANYHIT:
            return command.accept
        return False

    def _close(self, slot):
        batch = self.batches.get(slot)
        if batch is None:
            return
        ray = batch.ray
        start = batch.start_record & 0xFFFFFFFF
        best = batch.start_record
        for command in batch.commands:
            if command.kind != 1 or not self._commits(command):
                continue
            if not tri_interval(command.geometry[0], command.geometry[3], ray.tmin, start):
                continue
            if less(command.t, best & 0xFFFFFFFF):
                best = command.t | command.prim << 32 | command.u << 64 | command.v << 96
        final = best & 0xFFFFFFFF
        # Equal or nearly equal distances make the closest hit depend on commit order.
        distances = sorted(key(command.t) for command in batch.commands
                           if command.kind == 1 and self._commits(command)
                           and tri_interval(command.geometry[0], command.geometry[3], ray.tmin, start))
        for first, second in zip(distances, distances[1:]):
            if second - first <= abs(second) * Fraction(1, 1 << 16):
                raise ValueError("ray %d has two committable candidates at about the same t" % slot)
        # With end of search, younger candidates may be discarded, so the
        # smallest t of every candidate bounds the final closest t from below.
        low = final
        if batch.end_search:
            for command in batch.commands:
                if command.kind == 1 and command.candidate and less(command.t, low):
                    low = command.t
        for command in batch.commands:
            if command.kind == 0:
                line = self.memory[command.address]
                command.mask_high, command.order_high = box_test(line, ray, start)
                command.mask_low, _ = box_test(line, ray, low)
                command.mask_exact = box_exact(line, ray, low)
                assert command.mask_exact & ~command.mask_low == 0, "box test not conservative"
            elif command.candidate:
                t_num, _, _, det = command.geometry
                command.pass_high = tri_interval(t_num, det, ray.tmin, start)
                command.pass_low = tri_interval(t_num, det, ray.tmin, low)
                command.not_closer_ok = not less(command.t, low)
        self.records[slot] = best
        self._last_tracked[slot] = batch.end_search
        del self.batches[slot]

    def reset_main(self):
        """rst_n: tests in flight are lost, and every slot must be loaded again."""
        self.batches = {}
        self.rays = {}

    def finish(self):
        for slot in list(self.batches):
            self._close(slot)
