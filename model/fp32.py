import struct
from fractions import Fraction
from math import isqrt

RNE, RTZ, RDN, RUP, RMM = 0, 1, 2, 3, 4
ROUNDING_NAMES = ("rne", "rtz", "rdn", "rup", "rmm")

NV, DZ, OF, UF, NX = 16, 8, 4, 2, 1

CANONICAL_NAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
MAX_FINITE = 0x7F7FFFFF
SIGN = 0x80000000

EMIN = -126
PRECISION = 24
MIN_NORMAL = Fraction(1, 2 ** 126)
OVERFLOW_LIMIT = Fraction(2 ** 128)

# FIELDS AND CLASSES


def sign_of(a):
    return (a >> 31) & 1


def exponent_of(a):
    return (a >> 23) & 0xFF


def mantissa_of(a):
    return a & 0x7FFFFF


def is_nan(a):
    return exponent_of(a) == 0xFF and mantissa_of(a) != 0


def is_snan(a):
    return is_nan(a) and not (a >> 22) & 1


def is_inf(a):
    return (a & 0x7FFFFFFF) == POS_INF


def is_zero(a):
    return (a & 0x7FFFFFFF) == 0


def is_subnormal(a):
    return exponent_of(a) == 0 and mantissa_of(a) != 0


def to_fraction(a):
    exponent = exponent_of(a)
    mantissa = mantissa_of(a)
    if exponent == 0:
        value = Fraction(mantissa, 2 ** 149)
    else:
        value = Fraction(mantissa | 0x800000) * Fraction(2) ** (exponent - 150)
    return -value if sign_of(a) else value


def signed_zero(negative):
    return SIGN if negative else 0


def signed_inf(negative):
    return NEG_INF if negative else POS_INF


# ROUNDING


def _floor_log2(value):
    """Largest e with 2**e <= value, for a positive fraction."""
    e = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** e > value:
        e -= 1
    return e


def _round_integer(value, rm, negative):
    """Round a non-negative fraction (a magnitude) to an integer."""
    whole = value.numerator // value.denominator
    rest = value - whole
    if rest == 0:
        return whole
    half = Fraction(1, 2)
    if rm == RNE:
        if rest > half or (rest == half and whole & 1):
            return whole + 1
        return whole
    if rm == RTZ:
        return whole
    if rm == RDN:
        return whole + 1 if negative else whole
    if rm == RUP:
        return whole if negative else whole + 1
    if rm == RMM:
        return whole + 1 if rest >= half else whole
    raise ValueError("bad rounding mode %d" % rm)


def _overflow_result(negative, rm):
    if rm in (RNE, RMM):
        return signed_inf(negative)
    if rm == RTZ:
        to_inf = False
    elif rm == RDN:
        to_inf = negative
    else:
        to_inf = not negative
    if to_inf:
        return signed_inf(negative)
    return MAX_FINITE | (SIGN if negative else 0)


def round_fraction(value, rm):
    """Round a nonzero exact value to binary32. Returns (bits, flags)."""
    negative = value < 0
    magnitude = -value if negative else value
    e = _floor_log2(magnitude)

    # Tininess is judged after rounding with an unbounded exponent range.
    quantum = Fraction(2) ** (e - (PRECISION - 1))
    unbounded = _round_integer(magnitude / quantum, rm, negative) * quantum
    tiny = unbounded < MIN_NORMAL

    if unbounded >= OVERFLOW_LIMIT:
        return _overflow_result(negative, rm), OF | NX

    quantum = Fraction(2) ** (max(e, EMIN) - (PRECISION - 1))
    count = _round_integer(magnitude / quantum, rm, negative)
    rounded = count * quantum
    flags = 0
    if rounded != magnitude:
        flags |= NX
        if tiny:
            flags |= UF
    if rounded == 0:
        return signed_zero(negative), flags
    re = _floor_log2(rounded)
    if re < EMIN:
        bits = int(rounded * 2 ** 149)
    else:
        mantissa = int(rounded / Fraction(2) ** (re - 23)) - 0x800000
        bits = ((re + 127) << 23) | mantissa
    return bits | (SIGN if negative else 0), flags


def round_exact(value, rm, zero_negative):
    """Round an exact result; zero_negative gives the sign of an exact zero."""
    if value == 0:
        return signed_zero(zero_negative), 0
    return round_fraction(value, rm)


# ADD, MULTIPLY, FUSED


def _nan_result(*operands):
    flags = NV if any(is_snan(x) for x in operands) else 0
    return CANONICAL_NAN, flags


def fadd(a, b, rm):
    if is_nan(a) or is_nan(b):
        return _nan_result(a, b)
    if is_inf(a) or is_inf(b):
        if is_inf(a) and is_inf(b) and sign_of(a) != sign_of(b):
            return CANONICAL_NAN, NV
        return (a if is_inf(a) else b), 0
    total = to_fraction(a) + to_fraction(b)
    if total == 0:
        if is_zero(a) and is_zero(b) and sign_of(a) == sign_of(b):
            return a, 0
        return signed_zero(rm == RDN), 0
    return round_fraction(total, rm)


def fsub(a, b, rm):
    return fadd(a, b ^ SIGN, rm)


def fmul(a, b, rm):
    if is_nan(a) or is_nan(b):
        return _nan_result(a, b)
    negative = bool(sign_of(a) ^ sign_of(b))
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN, NV
        return signed_inf(negative), 0
    return round_exact(to_fraction(a) * to_fraction(b), rm, negative)


def _fused(a, b, c, rm, negate_product, negate_addend):
    """Compute (+-a*b) + (+-c) with one rounding."""
    invalid = (is_inf(a) and is_zero(b)) or (is_zero(a) and is_inf(b))
    if is_nan(a) or is_nan(b) or is_nan(c):
        flags = NV if invalid or any(is_snan(x) for x in (a, b, c)) else 0
        return CANONICAL_NAN, flags
    if invalid:
        return CANONICAL_NAN, NV

    product_negative = bool(sign_of(a) ^ sign_of(b)) ^ negate_product
    addend_negative = bool(sign_of(c)) ^ negate_addend
    if is_inf(a) or is_inf(b):
        if is_inf(c) and addend_negative != product_negative:
            return CANONICAL_NAN, NV
        return signed_inf(product_negative), 0
    if is_inf(c):
        return signed_inf(addend_negative), 0

    product = to_fraction(a) * to_fraction(b)
    if negate_product:
        product = -product
    addend = to_fraction(c)
    if negate_addend:
        addend = -addend
    total = product + addend
    if total == 0:
        if product == 0 and addend == 0 and product_negative == addend_negative:
            return signed_zero(product_negative), 0
        return signed_zero(rm == RDN), 0
    return round_fraction(total, rm)


def fmadd(a, b, c, rm):
    return _fused(a, b, c, rm, False, False)


def fmsub(a, b, c, rm):
    return _fused(a, b, c, rm, False, True)


def fnmsub(a, b, c, rm):
    return _fused(a, b, c, rm, True, False)


def fnmadd(a, b, c, rm):
    return _fused(a, b, c, rm, True, True)


# DIVIDE AND SQUARE ROOT


def fdiv(a, b, rm):
    if is_nan(a) or is_nan(b):
        return _nan_result(a, b)
    negative = bool(sign_of(a) ^ sign_of(b))
    if is_inf(a):
        if is_inf(b):
            return CANONICAL_NAN, NV
        return signed_inf(negative), 0
    if is_inf(b):
        return signed_zero(negative), 0
    if is_zero(b):
        if is_zero(a):
            return CANONICAL_NAN, NV
        return signed_inf(negative), DZ
    if is_zero(a):
        return signed_zero(negative), 0
    return round_fraction(to_fraction(a) / to_fraction(b), rm)


SQRT_BITS = 200


def fsqrt(a, rm):
    if is_nan(a):
        return _nan_result(a)
    if is_zero(a):
        return a, 0
    if sign_of(a):
        return CANONICAL_NAN, NV
    if is_inf(a):
        return a, 0
    value = to_fraction(a)
    scaled = value * 4 ** SQRT_BITS
    root = isqrt(scaled.numerator // scaled.denominator)

    # An inexact root is replaced by the midpoint of its last-bit interval,
    # which lies on the same side of every rounding boundary as the true root.
    if Fraction(root) ** 2 == scaled:
        approximation = Fraction(root, 2 ** SQRT_BITS)
    else:
        approximation = Fraction(2 * root + 1, 2 ** (SQRT_BITS + 1))
    return round_fraction(approximation, rm)


# MIN, MAX, COMPARE


def _less(a, b):
    if is_zero(a) and is_zero(b):
        return sign_of(a) and not sign_of(b)
    return to_fraction(a) < to_fraction(b)


def fmin(a, b):
    flags = NV if is_snan(a) or is_snan(b) else 0
    if is_nan(a) and is_nan(b):
        return CANONICAL_NAN, flags
    if is_nan(a):
        return b, flags
    if is_nan(b):
        return a, flags
    return (a if _less(a, b) or a == b else b), flags


def fmax(a, b):
    flags = NV if is_snan(a) or is_snan(b) else 0
    if is_nan(a) and is_nan(b):
        return CANONICAL_NAN, flags
    if is_nan(a):
        return b, flags
    if is_nan(b):
        return a, flags
    return (b if _less(a, b) else a), flags


def feq(a, b):
    if is_nan(a) or is_nan(b):
        return 0, NV if is_snan(a) or is_snan(b) else 0
    if is_zero(a) and is_zero(b):
        return 1, 0
    return int(a == b), 0


def flt(a, b):
    if is_nan(a) or is_nan(b):
        return 0, NV
    if is_zero(a) and is_zero(b):
        return 0, 0
    return int(to_fraction(a) < to_fraction(b)), 0


def fle(a, b):
    if is_nan(a) or is_nan(b):
        return 0, NV
    if is_zero(a) and is_zero(b):
        return 1, 0
    return int(to_fraction(a) <= to_fraction(b)), 0


# SIGN INJECTION AND CLASS


def fsgnj(a, b):
    return (a & 0x7FFFFFFF) | (b & SIGN), 0


def fsgnjn(a, b):
    return (a & 0x7FFFFFFF) | (~b & SIGN), 0


def fsgnjx(a, b):
    return a ^ (b & SIGN), 0


def fclass(a):
    negative = sign_of(a)
    if is_inf(a):
        bit = 0 if negative else 7
    elif is_nan(a):
        bit = 8 if is_snan(a) else 9
    elif is_zero(a):
        bit = 3 if negative else 4
    elif is_subnormal(a):
        bit = 2 if negative else 5
    else:
        bit = 1 if negative else 6
    return 1 << bit, 0


# CONVERSIONS


def _convert_to_int(a, rm, low, high, nan_result):
    if is_nan(a):
        return nan_result, NV
    if is_inf(a):
        return (low if sign_of(a) else high) & 0xFFFFFFFF, NV
    value = to_fraction(a)
    negative = value < 0
    magnitude = _round_integer(abs(value), rm, negative)
    result = -magnitude if negative else magnitude
    if result < low:
        return low & 0xFFFFFFFF, NV
    if result > high:
        return high & 0xFFFFFFFF, NV
    return result & 0xFFFFFFFF, NX if result != value else 0


def fcvt_w_s(a, rm):
    return _convert_to_int(a, rm, -2 ** 31, 2 ** 31 - 1, 0x7FFFFFFF)


def fcvt_wu_s(a, rm):
    return _convert_to_int(a, rm, 0, 2 ** 32 - 1, 0xFFFFFFFF)


def fcvt_s_w(x, rm):
    x &= 0xFFFFFFFF
    value = x - 2 ** 32 if x & SIGN else x
    return round_exact(Fraction(value), rm, False)


def fcvt_s_wu(x, rm):
    return round_exact(Fraction(x & 0xFFFFFFFF), rm, False)


# HELPERS FOR TESTS AND PROGRAMS


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]
