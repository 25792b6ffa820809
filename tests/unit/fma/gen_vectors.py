#!/usr/bin/env python3
import argparse
import random
import struct
from fractions import Fraction

RNE, RTZ, RDN, RUP, RMM = range(5)
MODES = (RNE, RTZ, RDN, RUP, RMM)

NV, DZ, OF, UF, NX = 16, 8, 4, 2, 1

OP = {
    "fadd": 0, "fsub": 1, "fmul": 2, "fmadd": 3, "fmsub": 4, "fnmsub": 5, "fnmadd": 6,
    "fmin": 8, "fmax": 9, "feq": 10, "flt": 11, "fle": 12,
    "fsgnj": 13, "fsgnjn": 14, "fsgnjx": 15, "fclass": 16,
    "fcvt.w.s": 17, "fcvt.wu.s": 18, "fcvt.s.w": 19, "fcvt.s.wu": 20,
}
ARITH = ("fadd", "fsub", "fmul", "fmadd", "fmsub", "fnmsub", "fnmadd")
FUSED = ("fmadd", "fmsub", "fnmsub", "fnmadd")
NON_ARITH = ("fmin", "fmax", "feq", "flt", "fle", "fsgnj", "fsgnjn", "fsgnjx", "fclass")

CANONICAL_NAN = 0x7FC00000
ONE = 0x3F800000
MIN_NORMAL = Fraction(1, 1 << 126)
OVERFLOW = Fraction(1 << 128)


def pow2(k):
    return Fraction(1 << k) if k >= 0 else Fraction(1, 1 << -k)


# OPERAND DECODE

def sign_of(x):
    return x >> 31


def is_nan(x):
    return (x >> 23) & 0xFF == 0xFF and x & 0x7FFFFF != 0


def is_snan(x):
    return is_nan(x) and not (x >> 22) & 1


def is_inf(x):
    return x & 0x7FFFFFFF == 0x7F800000


def is_zero(x):
    return x & 0x7FFFFFFF == 0


def value(x):
    exponent = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF
    if exponent == 0:
        magnitude = fraction * pow2(-149)
    else:
        magnitude = (fraction | 0x800000) * pow2(exponent - 150)
    return -magnitude if sign_of(x) else magnitude


# ROUNDING

def floor_log2(a):
    e = a.numerator.bit_length() - a.denominator.bit_length()
    if pow2(e) > a:
        e -= 1
    return e


def round_up(n, rest, rm, negative):
    if rest == 0:
        return False
    if rm == RNE:
        return rest > Fraction(1, 2) or (rest == Fraction(1, 2) and n & 1 == 1)
    if rm == RTZ:
        return False
    if rm == RDN:
        return negative
    if rm == RUP:
        return not negative
    return rest >= Fraction(1, 2)


def round_at(a, quantum_exp, rm, negative):
    scaled = a / pow2(quantum_exp)
    n = scaled.numerator // scaled.denominator
    rest = scaled - n
    if round_up(n, rest, rm, negative):
        n += 1
    return n, rest != 0


def encode(negative, magnitude):
    sign = 0x80000000 if negative else 0
    if magnitude < MIN_NORMAL:
        bits = magnitude / pow2(-149)
        assert bits.denominator == 1
        return sign | int(bits)
    e = floor_log2(magnitude)
    fraction = magnitude / pow2(e - 23) - 0x800000
    assert fraction.denominator == 1 and 0 <= fraction < 0x800000
    return sign | ((e + 127) << 23) | int(fraction)


def round_float(v, rm):
    """Round a nonzero exact value to binary32. Returns (bits, flags)."""
    negative = v < 0
    a = -v if negative else v
    e = floor_log2(a)
    quantum = max(e, -126) - 23
    n, inexact = round_at(a, quantum, rm, negative)
    magnitude = n * pow2(quantum)
    flags = NX if inexact else 0

    if magnitude >= OVERFLOW:
        to_infinity = rm in (RNE, RMM) or (rm == RDN and negative) or (rm == RUP and not negative)
        bits = 0x7F800000 if to_infinity else 0x7F7FFFFF
        return bits | (0x80000000 if negative else 0), OF | NX

    if e < -126 and inexact:
        unbounded, _ = round_at(a, e - 23, rm, negative)
        if unbounded * pow2(e - 23) < MIN_NORMAL:
            flags |= UF
    return encode(negative, magnitude), flags


# OPERATIONS

def fused(a, b, c, rm, negate_product, negate_addend, use_addend=True):
    operands = (a, b, c) if use_addend else (a, b)
    invalid_product = (is_inf(a) and is_zero(b)) or (is_zero(a) and is_inf(b))
    if any(is_nan(x) for x in operands) or invalid_product:
        nv = any(is_snan(x) for x in operands) or invalid_product
        return CANONICAL_NAN, NV if nv else 0

    product_sign = sign_of(a) ^ sign_of(b) ^ negate_product
    addend_sign = (sign_of(c) ^ negate_addend) if use_addend else product_sign
    if is_inf(a) or is_inf(b):
        if use_addend and is_inf(c) and addend_sign != product_sign:
            return CANONICAL_NAN, NV
        return 0x7F800000 | (product_sign << 31), 0
    if use_addend and is_inf(c):
        return 0x7F800000 | (addend_sign << 31), 0

    product = value(a) * value(b)
    if negate_product:
        product = -product
    addend = Fraction(0)
    if use_addend:
        addend = -value(c) if negate_addend else value(c)
    total = product + addend
    if total == 0:
        if product == 0 and addend == 0 and product_sign == addend_sign:
            sign = product_sign
        else:
            sign = 1 if rm == RDN else 0
        return sign << 31, 0
    return round_float(total, rm)


def to_int(a, rm, unsigned):
    low, high = (0, (1 << 32) - 1) if unsigned else (-(1 << 31), (1 << 31) - 1)
    if is_nan(a):
        return high & 0xFFFFFFFF, NV
    if is_inf(a):
        return (low if sign_of(a) else high) & 0xFFFFFFFF, NV
    v = value(a)
    negative = v < 0
    n, inexact = round_at(-v if negative else v, 0, rm, negative)
    r = -n if negative else n
    if r < low:
        return low & 0xFFFFFFFF, NV
    if r > high:
        return high & 0xFFFFFFFF, NV
    return r & 0xFFFFFFFF, NX if inexact else 0


def to_float(x, rm, unsigned):
    v = x if unsigned or x < 0x80000000 else x - (1 << 32)
    if v == 0:
        return 0, 0
    return round_float(Fraction(v), rm)


def classify(a):
    negative = sign_of(a)
    exponent = (a >> 23) & 0xFF
    if is_nan(a):
        return 1 << 8 if is_snan(a) else 1 << 9
    if is_inf(a):
        return 1 << 0 if negative else 1 << 7
    if is_zero(a):
        return 1 << 3 if negative else 1 << 4
    if exponent == 0:
        return 1 << 2 if negative else 1 << 5
    return 1 << 1 if negative else 1 << 6


def total_less(a, b):
    """Ordering of two non-NaN operands with -0 below +0."""
    va, vb = value(a), value(b)
    if va != vb:
        return va < vb
    return sign_of(a) == 1 and sign_of(b) == 0


def reference(name, rm, a, b, c):
    if name == "fadd":
        return fused(a, ONE, b, rm, 0, 0)
    if name == "fsub":
        return fused(a, ONE, b, rm, 0, 1)
    if name == "fmul":
        return fused(a, b, 0, rm, 0, 0, use_addend=False)
    if name == "fmadd":
        return fused(a, b, c, rm, 0, 0)
    if name == "fmsub":
        return fused(a, b, c, rm, 0, 1)
    if name == "fnmsub":
        return fused(a, b, c, rm, 1, 0)
    if name == "fnmadd":
        return fused(a, b, c, rm, 1, 1)
    if name in ("fmin", "fmax"):
        flags = NV if is_snan(a) or is_snan(b) else 0
        if is_nan(a) and is_nan(b):
            return CANONICAL_NAN, flags
        if is_nan(a):
            return b, flags
        if is_nan(b):
            return a, flags
        pick_a = total_less(a, b) == (name == "fmin")
        if a == b:
            pick_a = True
        return (a if pick_a else b), flags
    if name == "feq":
        if is_nan(a) or is_nan(b):
            return 0, NV if is_snan(a) or is_snan(b) else 0
        return int(value(a) == value(b)), 0
    if name in ("flt", "fle"):
        if is_nan(a) or is_nan(b):
            return 0, NV
        if name == "flt":
            return int(value(a) < value(b)), 0
        return int(value(a) <= value(b)), 0
    if name == "fsgnj":
        return (a & 0x7FFFFFFF) | (b & 0x80000000), 0
    if name == "fsgnjn":
        return (a & 0x7FFFFFFF) | (~b & 0x80000000), 0
    if name == "fsgnjx":
        return a ^ (b & 0x80000000), 0
    if name == "fclass":
        return classify(a), 0
    if name == "fcvt.w.s":
        return to_int(a, rm, False)
    if name == "fcvt.wu.s":
        return to_int(a, rm, True)
    if name == "fcvt.s.w":
        return to_float(a, rm, False)
    if name == "fcvt.s.wu":
        return to_float(a, rm, True)
    raise ValueError(name)


# OPERAND SOURCES

SPECIAL = [
    0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x00000002, 0x007FFFFF, 0x807FFFFF,
    0x00400000, 0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF, 0x01000000,
    0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x3FC00000, 0x40000000, 0xC0200000,
    0x3F000000, 0xBF000000, 0x3FB00000, 0x34000000, 0x33800000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x7E800000, 0x5F800000, 0x1F800000, 0x20000000,
    0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7FC12345, 0x7F800001, 0xFFA00000, 0x7FBFFFFF,
    0x4F000000, 0xCF000000, 0x4F800000, 0x4EFFFFFF, 0xCF000001, 0x4F7FFFFF,
]

INTEGERS = [
    0, 1, 2, 3, 0x7FFFFFFF, 0x80000000, 0x80000001, 0xFFFFFFFF, 0xFFFFFFFE, 0x00FFFFFF,
    0x01000000, 0x01000001, 0x01000003, 0x02000002, 0x7FFFFF80, 0x7FFFFFC0, 0x7FFFFFBF, 0xFFFFFF7F,
    0x00800000, 0x0000FFFF, 0xFFFF0000, 0x12345678, 0xFFFFFF80, 0x81000000, 0x80000080,
]


def random_float(rng):
    kind = rng.random()
    sign = rng.getrandbits(1) << 31
    if kind < 0.5:
        return rng.getrandbits(32)
    if kind < 0.7:
        exponent = rng.randint(100, 154)
    elif kind < 0.8:
        exponent = rng.choice((0, 1, 2, 253, 254))
    elif kind < 0.9:
        return sign | rng.choice(SPECIAL) & 0x7FFFFFFF
    else:
        exponent = rng.randint(0, 255)
    fraction = rng.getrandbits(23)
    if rng.random() < 0.2:
        fraction = rng.choice((0, 1, 0x7FFFFF, 0x400000, 0x3FFFFF, fraction & 0x7F0000))
    return sign | exponent << 23 | fraction


def near(rng, x, spread=4):
    return (x + rng.randint(-spread, spread)) & 0xFFFFFFFF


def cancelling_addend(rng, a, b):
    """An addend close to -(a*b), for massive cancellation in the fused forms."""
    if is_nan(a) or is_nan(b) or is_inf(a) or is_inf(b):
        return rng.getrandbits(32)
    product = value(a) * value(b)
    if product == 0:
        return rng.choice((0, 0x80000000, 1, 0x80000001))
    rounded, _ = round_float(product, rng.choice(MODES))
    if rounded & 0x7FFFFFFF >= 0x7F800000:
        rounded = (rounded & 0x80000000) | 0x7F7FFFFF
    return near(rng, rounded ^ 0x80000000, rng.choice((0, 1, 2, 40)))


def tiny_pair(rng):
    """Multiplicands whose product lies near or below the subnormal range."""
    total = rng.randint(-160, -110) + 254
    first = rng.randint(max(1, total - 254), min(254, total - 1))
    second = total - first
    a = rng.getrandbits(1) << 31 | first << 23 | rng.getrandbits(23)
    b = rng.getrandbits(1) << 31 | second << 23 | rng.getrandbits(23)
    return a, b


# VECTOR SETS

def directed(emit):
    for name in ("fadd", "fsub", "fmul") + NON_ARITH:
        for a in SPECIAL:
            for b in SPECIAL:
                for rm in MODES if name in ARITH else (RNE,):
                    emit(name, rm, a, b, 0)
    for name in ("fcvt.w.s", "fcvt.wu.s", "fclass"):
        for a in SPECIAL:
            for rm in MODES:
                emit(name, rm, a, 0, 0)
    for name in ("fcvt.w.s", "fcvt.wu.s"):
        for x in (0.5, 1.5, 2.5, -0.5, -1.5, -2.5, 0.7, -0.7, 0.3, -0.3, 1.0, -1.0,
                  2147483520.0, -2147483648.0, 2147483648.0, 4294967040.0, 4294967296.0):
            bits = struct.unpack("<I", struct.pack("<f", x))[0]
            for rm in MODES:
                emit(name, rm, bits, 0, 0)
    for name in ("fcvt.s.w", "fcvt.s.wu"):
        for x in INTEGERS:
            for rm in MODES:
                emit(name, rm, x, 0, 0)
    for a in SPECIAL[::2]:
        for b in SPECIAL[::2]:
            for c in SPECIAL[::3]:
                for name in FUSED:
                    emit(name, RNE, a, b, c)
    # Ties and boundaries
    for rm in MODES:
        emit("fadd", rm, 0x3F800000, 0x33800000, 0)
        emit("fadd", rm, 0x3F800001, 0x33800000, 0)
        emit("fadd", rm, 0x3F800000, 0xB3800000, 0)
        emit("fadd", rm, 0x7F7FFFFF, 0x73800000, 0)
        emit("fadd", rm, 0x7F7FFFFF, 0x73000000, 0)
        emit("fmul", rm, 0x00800000, 0x3F000000, 0)
        emit("fmul", rm, 0x00FFFFFF, 0x3F000000, 0)
        emit("fmul", rm, 0x00800001, 0x3F7FFFFF, 0)
        emit("fmul", rm, 0x00FFFFFF, 0x3F7FFFFF, 0)
        emit("fmul", rm, 0x3F800001, 0x3F800001, 0)
        emit("fmadd", rm, 0x3F800001, 0x3F800001, 0xBF800002)
        emit("fmadd", rm, 0x00000001, 0x3F000000, 0x80000000)
        emit("fmadd", rm, 0x00000003, 0x3F000000, 0x00000000)
        emit("fmadd", rm, 0x3F800000, 0x3F800000, 0xBF800000)
        emit("fmsub", rm, 0x00000000, 0x3F800000, 0x00000000)
        emit("fnmadd", rm, 0x00000000, 0x3F800000, 0x00000000)
        emit("fnmsub", rm, 0x80000000, 0x3F800000, 0x80000000)


def random_sets(emit, rng, count):
    plain = ARITH + NON_ARITH + ("fcvt.w.s", "fcvt.wu.s", "fcvt.s.w", "fcvt.s.wu")
    for _ in range(count):
        rm = rng.choice(MODES)
        kind = rng.random()
        if kind < 0.35:
            name = rng.choice(plain)
            a, b, c = random_float(rng), random_float(rng), random_float(rng)
            if name in ("fcvt.s.w", "fcvt.s.wu"):
                a = rng.getrandbits(32) >> rng.randint(0, 31)
        elif kind < 0.55:
            name = rng.choice(FUSED)
            a, b = random_float(rng), random_float(rng)
            c = cancelling_addend(rng, a, b)
        elif kind < 0.7:
            name = rng.choice(FUSED + ("fmul",))
            a, b = tiny_pair(rng)
            c = rng.getrandbits(1) << 31 | rng.randint(0, 3) << 23 | rng.getrandbits(23)
            if rng.random() < 0.3:
                c = rng.choice((0, 0x80000000))
        elif kind < 0.85:
            name = rng.choice(("fadd", "fsub"))
            a = random_float(rng)
            b = near(rng, a ^ rng.choice((0, 0x80000000)), rng.choice((0, 3, 1 << 20, 1 << 24, 1 << 27)))
            c = 0
        elif kind < 0.9:
            name = rng.choice(FUSED)
            a, b = random_float(rng), random_float(rng)
            c = cancelling_addend(rng, a, b)
            if (c >> 23) & 0xFF not in (0, 255):
                exponent = ((c >> 23) & 0xFF) + rng.randint(-30, 30)
                if 1 <= exponent <= 254:
                    c = (c & 0x807FFFFF) | exponent << 23
        elif kind < 0.95:
            # A power-of-two addend well above the product, where a borrow renormalizes the result
            name = rng.choice(FUSED)
            a, b = random_float(rng), random_float(rng)
            product_exp = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
            exponent = min(254, max(1, product_exp + rng.randint(0, 40)))
            c = rng.getrandbits(1) << 31 | exponent << 23
        else:
            name = rng.choice(("fcvt.w.s", "fcvt.wu.s"))
            a = rng.getrandbits(1) << 31 | rng.randint(120, 160) << 23 | rng.getrandbits(23)
            b = c = 0
        emit(name, rm, a, b, c)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--random", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = []

    def emit(name, rm, a, b, c):
        result, flags = reference(name, rm, a, b, c)
        lines.append(f"{OP[name]:02x} {rm:x} {a:08x} {b:08x} {c:08x} {result:08x} {flags:02x}\n")

    directed(emit)
    random_sets(emit, rng, args.random)
    with open(args.output, "w") as stream:
        stream.writelines(lines)
    print(f"{len(lines)} vectors written to {args.output}")


if __name__ == "__main__":
    main()
