import os
import random
from fractions import Fraction
import sys

sys.path.insert(0, os.path.dirname(__file__))

import ieee_ref  # noqa: E402

CORNERS = [0x00000000, 0x00000001, 0x00000002, 0x00000003, 0x007FFFFF, 0x00400000, 0x00800000,
           0x00800001, 0x00FFFFFF, 0x3F800000, 0x3F800001, 0x3F7FFFFF, 0x3FC00000, 0x40000000,
           0x40400000, 0x40490FDB, 0x7F000000, 0x7F7FFFFF, 0x7F800000, 0x7FC00000, 0x7FFFFFFF,
           0x7F800001, 0x7FA00000, 0x4B800000, 0x33800000, 0x0C000000, 0x72000000, 0x1F800000]


def directed(generator):
    cases = []
    signed = CORNERS + [c | 0x80000000 for c in CORNERS]
    for a in signed:
        for b in signed:
            cases.append((0, a, b))
        cases.append((1, a, generator.getrandbits(32)))

    # exact quotients and roots
    for _ in range(2000):
        b = generator.getrandbits(31) & 0x7F7FFFFF
        small = generator.choice([1, 2, 3, 5, 7, 9, 15, 255, 4095, 1 << 20])
        value = ieee_ref.value_of(b) * small
        bits, flags = ieee_ref.round_value(0, value, ieee_ref.RNE)
        if flags == 0 and bits < 0x7F800000:
            cases.append((0, bits, b))
        root = generator.getrandbits(12) | 1
        bits, flags = ieee_ref.round_value(0, ieee_ref.value_of(0x3F800000) * root * root
                                           * Fraction(4) ** generator.randint(-60, 60), ieee_ref.RNE)
        if flags == 0:
            cases.append((1, bits, 0))

    # subnormal results, ties between subnormals, and the edge of underflow
    for _ in range(3000):
        a = (generator.randint(0, 40) << 23) | generator.getrandbits(23)
        b = (generator.randint(127, 254) << 23) | generator.choice([0, 0, generator.getrandbits(23)])
        cases.append((0, a | (generator.getrandbits(1) << 31), b))
        a = generator.getrandbits(23) | 1
        cases.append((0, a, 0x40000000 + (generator.randint(0, 4) << 23)))
        cases.append((0, 0x00800000 + generator.randint(-3, 3), 0x3F800000 + generator.randint(-3, 3)))

    # overflow edge
    for _ in range(2000):
        a = (generator.randint(200, 254) << 23) | generator.getrandbits(23)
        b = (generator.randint(0, 130) << 23) | generator.getrandbits(23)
        cases.append((0, a | (generator.getrandbits(1) << 31), b))
    return cases


def random_cases(generator, count):
    cases = []
    for _ in range(count):
        kind = generator.random()
        if kind < 0.35:
            a, b = generator.getrandbits(32), generator.getrandbits(32)
        elif kind < 0.7:
            a = (generator.randint(100, 154) << 23) | generator.getrandbits(23)
            b = (generator.randint(100, 154) << 23) | generator.getrandbits(23)
            a |= generator.getrandbits(1) << 31
            b |= generator.getrandbits(1) << 31
        elif kind < 0.8:
            a = generator.getrandbits(23) | (generator.getrandbits(1) << 31)
            b = generator.getrandbits(32)
        else:
            a = generator.getrandbits(31)
            b = generator.getrandbits(32)
            cases.append((1, a, b))
            continue
        cases.append((0, a, b))
    return cases


def main():
    out_dir = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 120000
    generator = random.Random(99)

    lines = []
    for sqrt, a, b in directed(generator):
        for rm in range(5):
            bits, flags = ieee_ref.fsqrt(a, rm) if sqrt else ieee_ref.fdiv(a, b, rm)
            lines.append("%x %x %08x %08x %08x %02x\n" % (sqrt, rm, a, b, bits, flags))
    for sqrt, a, b in random_cases(generator, count):
        rm = generator.randint(0, 4)
        bits, flags = ieee_ref.fsqrt(a, rm) if sqrt else ieee_ref.fdiv(a, b, rm)
        lines.append("%x %x %08x %08x %08x %02x\n" % (sqrt, rm, a, b, bits, flags))

    with open(os.path.join(out_dir, "vectors.txt"), "w") as handle:
        handle.write("%d\n" % len(lines))
        handle.writelines(lines)
    print("div vectors: %d" % len(lines))


if __name__ == "__main__":
    main()
