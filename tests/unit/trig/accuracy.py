import math
import os
import random
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import trig  # noqa: E402


def to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def sweep(function, reference, inputs):
    worst = 0.0
    worst_input = None
    for bits in inputs:
        result, _ = function(bits)
        error = abs(to_value(result) - reference(to_value(bits)))
        if error > worst:
            worst, worst_input = error, bits
    return worst, worst_input


def report(name, worst, worst_input):
    print("%-28s max error %.3e = 2^%.2f at 0x%08x (%.9g)"
          % (name, worst, math.log2(worst) if worst else -99, worst_input or 0,
             to_value(worst_input or 0)))


def main():
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 200000
    generator = random.Random(7)

    # DENSE GRIDS
    small = [to_bits(i * math.pi / 2 / 65536) for i in range(-4 * 65536, 4 * 65536, 3)]
    wide = [to_bits(generator.uniform(-1024.0, 1024.0)) for _ in range(count)]
    ratio = [to_bits(i / 2 ** 20) for i in range(-2 ** 20, 2 ** 20 + 1, 5)]
    ratio += [to_bits(generator.uniform(-1.0, 1.0)) for _ in range(count)]

    worst = 0.0
    for name, function, reference, inputs in (
            ("sin |x| <= 2pi", trig.fsin, math.sin, small),
            ("cos |x| <= 2pi", trig.fcos, math.cos, small),
            ("sin |x| <= 2^10", trig.fsin, math.sin, wide),
            ("cos |x| <= 2^10", trig.fcos, math.cos, wide),
            ("atan |x| <= 1", trig.fatan, math.atan, ratio)):
        error, at = sweep(function, reference, inputs)
        report(name, error, at)
        worst = max(worst, error)

    print("overall max error 2^%.2f (limit 2^-18)" % math.log2(worst))
    return 0 if worst <= 2 ** -18 else 1


if __name__ == "__main__":
    sys.exit(main())
