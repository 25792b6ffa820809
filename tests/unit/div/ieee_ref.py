from fractions import Fraction
from math import isqrt

RNE, RTZ, RDN, RUP, RMM = 0, 1, 2, 3, 4
NV, DZ, OF, UF, NX = 16, 8, 4, 2, 1

CANONICAL_NAN = 0x7FC00000
INFINITY = 0x7F800000
MAX_FINITE = 0x7F7FFFFF


def unpack(bits):
    sign = bits >> 31
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    return sign, biased, fraction


def is_nan(bits):
    _, biased, fraction = unpack(bits)
    return biased == 0xFF and fraction != 0


def is_signalling(bits):
    return is_nan(bits) and not (bits >> 22) & 1


def is_inf(bits):
    _, biased, fraction = unpack(bits)
    return biased == 0xFF and fraction == 0


def is_zero(bits):
    return bits & 0x7FFFFFFF == 0


def value_of(bits):
    sign, biased, fraction = unpack(bits)
    if biased == 0:
        magnitude = Fraction(fraction, 2 ** 149)
    else:
        magnitude = Fraction(fraction | 0x800000, 2 ** 23) * Fraction(2) ** (biased - 127)
    return -magnitude if sign else magnitude


def _round_up(rm, sign, lsb, guard, sticky):
    if rm == RNE:
        return guard and (sticky or lsb)
    if rm == RDN:
        return (guard or sticky) and sign
    if rm == RUP:
        return (guard or sticky) and not sign
    if rm == RMM:
        return guard
    return False


def _round_at(scaled, rm, sign):
    """Round a positive Fraction to an integer under rm; returns (integer, inexact)."""
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    guard = rest >= Fraction(1, 2)
    sticky = rest != 0 and rest != Fraction(1, 2)
    if guard and rest > Fraction(1, 2):
        sticky = True
    up = _round_up(rm, sign, whole & 1, guard, sticky)
    return whole + (1 if up else 0), rest != 0


def round_value(sign, magnitude, rm):
    """Round an exact positive magnitude to FP32 bits and flags."""
    if magnitude == 0:
        return sign << 31, 0

    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1

    # Tininess after rounding: round with an unbounded exponent first.
    unbounded, _ = _round_at(magnitude / Fraction(2) ** (exponent - 23), rm, sign)
    rounded_exponent = exponent + (1 if unbounded == 1 << 24 else 0)
    tiny = rounded_exponent < -126

    quantum = max(exponent, -126) - 23
    integer, inexact = _round_at(magnitude / Fraction(2) ** quantum, rm, sign)
    if integer == 1 << 24:
        integer >>= 1
        quantum += 1

    flags = NX if inexact else 0
    if tiny and inexact:
        flags |= UF

    if integer >= 1 << 23:
        biased = quantum + 23 + 127
        if biased >= 255:
            to_max = rm == RTZ or (rm == RDN and not sign) or (rm == RUP and sign)
            return (sign << 31) | (MAX_FINITE if to_max else INFINITY), OF | NX
        return (sign << 31) | (biased << 23) | (integer - (1 << 23)), flags
    return (sign << 31) | integer, flags


def fdiv(a, b, rm):
    sign = (a >> 31) ^ (b >> 31)
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN, NV if is_signalling(a) or is_signalling(b) else 0
    if (is_inf(a) and is_inf(b)) or (is_zero(a) and is_zero(b)):
        return CANONICAL_NAN, NV
    if is_inf(a):
        return (sign << 31) | INFINITY, 0
    if is_zero(b):
        return (sign << 31) | INFINITY, DZ
    if is_zero(a) or is_inf(b):
        return sign << 31, 0
    return round_value(sign, abs(value_of(a) / value_of(b)), rm)


def fsqrt(a, rm):
    sign = a >> 31
    if is_nan(a):
        return CANONICAL_NAN, NV if is_signalling(a) else 0
    if is_zero(a):
        return a, 0
    if sign:
        return CANONICAL_NAN, NV
    if is_inf(a):
        return INFINITY, 0

    # sqrt(v) with v = n / 2^(2k) exactly: isqrt and a remainder bit suffice,
    # because the root has far more bits than rounding needs.
    value = value_of(a)
    scale = 2 ** 200
    n = value * scale * scale
    assert n.denominator == 1
    root = isqrt(n.numerator)
    exact = root * root == n.numerator
    magnitude = Fraction(root, scale)
    if not exact:
        magnitude += Fraction(1, scale * 2 ** 40)
    return round_value(0, magnitude, rm)
