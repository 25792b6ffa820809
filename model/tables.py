import math

SEGMENTS = 256

C0_BITS = 25  # value, LSB 2^-25
C1_BITS = 17  # slope, LSB 2^-24
C2_BITS = 6   # curvature magnitude, LSB 2^-21, subtracted

C0_SHIFT = C1_BITS + C2_BITS
C1_SHIFT = C2_BITS


def pack_entry(c0, c1, c2):
    return (c0 << C0_SHIFT) | (c1 << C1_SHIFT) | c2


def unpack_entry(entry):
    c0 = entry >> C0_SHIFT
    c1 = (entry >> C1_SHIFT) & ((1 << C1_BITS) - 1)
    c2 = entry & ((1 << C2_BITS) - 1)
    return c0, c1, c2


def _segment(function, index, round_up_end):
    start = function(index / SEGMENTS)
    middle = function((index + 0.5) / SEGMENTS)
    end = function((index + 1) / SEGMENTS)

    # Curvature from the three-point fit, then the slope is chosen so that
    # the quantized polynomial meets the segment end.
    curvature = 2.0 * start - 4.0 * middle + 2.0 * end
    c0 = round(start * 2 ** 25)
    c2 = round(-curvature * 2 ** 21)
    slope = (end - c0 / 2 ** 25 + c2 / 2 ** 21) * 2 ** 24
    c1 = math.ceil(slope) if round_up_end else round(slope)

    assert 0 <= c0 < 1 << C0_BITS
    assert 0 <= c1 < 1 << C1_BITS
    assert 0 <= c2 < 1 << C2_BITS
    return pack_entry(c0, c1, c2)


def _quarter_sine(v):
    return math.sin(v * math.pi / 2)


def sin_table():
    # The last segment ends at or above 1.0 so that the clamp gives exactly 1.0.
    return [_segment(_quarter_sine, i, i == SEGMENTS - 1) for i in range(SEGMENTS)]


def atan_table():
    return [_segment(math.atan, i, False) for i in range(SEGMENTS)]


def write_hex(path, table):
    assert len(table) == SEGMENTS
    with open(path, "w") as handle:
        for entry in table:
            handle.write("%012x\n" % entry)


if __name__ == "__main__":
    import sys

    write_hex(sys.argv[1], sin_table())
    write_hex(sys.argv[2], atan_table())
