import os
import random
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import tables, trig  # noqa: E402


def to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def directed():
    values = [0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x007FFFFF, 0x00800000,
              0x3F800000, 0xBF800000, 0x3F7FFFFF, 0xBF7FFFFF, 0x3F800001, 0xBF800001,
              0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000,
              0x7F800001, 0xFF800001, 0x7FBFFFFF, 0x7FFFFFFF, 0x7FC00001, 0x40000000,
              0x44800000, 0xC4800000, 0x447FFFFF, 0x4B800000, 0x5F000000]
    quarter = 0x3FC90FDB
    for base in (quarter, 0x40490FDB, 0x4096CBE4, 0x40C90FDB, 0x3F490FDB):
        for delta in range(-3, 4):
            values += [base + delta, (base + delta) | 0x80000000]
    for biased in list(range(95, 130)) + list(range(175, 190)) + [254]:
        for fraction in (0, 1, 0x400000, 0x7FFFFF):
            values += [(biased << 23) | fraction, 0x80000000 | (biased << 23) | fraction]
    return values


def main():
    out_dir = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 100000
    generator = random.Random(2024)

    tables.write_hex(os.path.join(out_dir, "sin.hex"), tables.sin_table())
    tables.write_hex(os.path.join(out_dir, "atan.hex"), tables.atan_table())

    inputs = directed()
    inputs += [generator.getrandbits(32) for _ in range(count // 4)]
    inputs += [to_bits(generator.uniform(-1024.0, 1024.0)) for _ in range(count // 4)]
    inputs += [to_bits(generator.uniform(-1.0, 1.0)) for _ in range(count // 4)]
    inputs += [to_bits(generator.uniform(-8.0, 8.0)) for _ in range(count // 4)]

    functions = (trig.fsin, trig.fcos, trig.fatan)
    lines = []
    for bits in inputs:
        for op, function in enumerate(functions):
            result, flags = function(bits)
            lines.append("%x %08x %08x %02x\n" % (op, bits, result, flags))
    generator.shuffle(lines)

    with open(os.path.join(out_dir, "vectors.txt"), "w") as handle:
        handle.write("%d\n" % len(lines))
        handle.writelines(lines)


if __name__ == "__main__":
    main()
