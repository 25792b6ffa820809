from . import tables

SIN, COS, ATAN = 0, 1, 2

NV = 16
CANONICAL_NAN = 0x7FC00000

TWO_BY_PI = 1367130551  # round(2/pi * 2^31)

# The same constant in signed digits (bit position, sign). The product keeps
# bits 54:16, and each digit's row is truncated below bit 16 on its own.
TWO_BY_PI_DIGITS = ((0, -1), (3, -1), (6, -1), (9, 1), (14, -1), (16, 1),
                    (18, -1), (23, -1), (25, 1), (28, 1), (30, 1))
PRODUCT_DROP = 16

PHASE_BITS = 26
WINDOW_OFFSET = 25
ONE = 1 << 24

_SIN_TABLE = tables.sin_table()
_ATAN_TABLE = tables.atan_table()


def reduce(op, bits):
    """Stage E: the product register and the window shift."""
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    significand = fraction | (0x800000 if biased else 0)

    if op == ATAN and biased >= 127:
        return 1 << 54, 55
    if op == ATAN:
        return significand << 31, 182 - biased
    high = sum(sign * ((significand << position) >> PRODUCT_DROP)
               for position, sign in TWO_BY_PI_DIGITS)
    return high << PRODUCT_DROP, 182 - biased


def segment(op, bits, product, shift):
    """Stage E+1: window, quadrant, reflection, table index and fraction."""
    negative = bits >> 31

    if 0 <= shift <= 79:
        window = ((product << WINDOW_OFFSET) >> shift) & ((1 << PHASE_BITS) - 1)
    else:
        window = 0

    if op == ATAN:
        position = window & ((1 << 25) - 1)
    else:
        quadrant = ((window >> 24) + (1 if op == COS else 0)) & 3
        phase = window & (ONE - 1)
        position = ONE - phase if quadrant & 1 else phase
        if op == SIN:
            negative ^= quadrant >> 1
        else:
            negative = quadrant >> 1

    if position >> 24:
        return 255, 1 << 16, negative
    return (position >> 16) & 0xFF, position & 0xFFFF, negative


def interpolate(entry, fraction):
    """Stages E+3 to E+5: c0 + c1 t - c2 t^2 in fixed point, LSB 2^-27."""
    c0, c1, c2 = tables.unpack_entry(entry)
    coarse = fraction >> 5
    square = (coarse * coarse) >> 11
    total = (c0 << 16) + ((fraction * c1) << 1) - ((c2 * square) << 9)
    total &= (1 << 42) - 1
    if total >> 41:
        return 1 << 27
    return total >> 14


def to_float(negative, value):
    """Stage E+6: normalize and round to nearest even."""
    if value == 0:
        return negative << 31
    leading = 28 - value.bit_length()
    normal = (value << leading) & ((1 << 28) - 1)
    keep = normal >> 4
    guard = (normal >> 3) & 1
    sticky = 1 if normal & 7 else 0
    up = guard & (sticky | (keep & 1))
    return (negative << 31) | (((126 - leading) << 23) + keep + up)


def evaluate(op, bits):
    bits &= 0xFFFFFFFF
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    is_nan = biased == 0xFF and fraction != 0
    is_inf = biased == 0xFF and fraction == 0
    signalling = is_nan and not (fraction >> 22) & 1

    if is_nan or (is_inf and op != ATAN):
        invalid = signalling or is_inf
        return CANONICAL_NAN, NV if invalid else 0

    product, shift = reduce(op, bits)
    index, position, negative = segment(op, bits, product, shift)
    table = _ATAN_TABLE if op == ATAN else _SIN_TABLE
    value = interpolate(table[index], position)
    return to_float(negative, value), 0


def fsin(bits):
    return evaluate(SIN, bits)


def fcos(bits):
    return evaluate(COS, bits)


def fatan(bits):
    return evaluate(ATAN, bits)
