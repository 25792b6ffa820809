import math
import os
import random
import struct
import sys
import tempfile
import unittest
from fractions import Fraction
from unittest import mock

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import fp32, host, iss, motor  # noqa: E402
from model.fp32 import DZ, NV, NX, OF, RDN, RMM, RNE, RTZ, RUP, UF  # noqa: E402

ONE = 0x3F800000
THREE = 0x40400000
HALF_ULP = 0x33800000
MAX = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
MIN_SUB = 0x00000001
QNAN = 0x7FC00000
SNAN = 0x7F800001
INF = 0x7F800000

# (function, operands, rounding mode or None, result, flags)
HAND_CASES = [
    (fp32.fadd, (ONE, 0x40000000), RNE, THREE, 0),
    (fp32.fadd, (ONE, HALF_ULP), RNE, ONE, NX),
    (fp32.fadd, (ONE, HALF_ULP), RUP, 0x3F800001, NX),
    (fp32.fadd, (ONE, HALF_ULP), RMM, 0x3F800001, NX),
    (fp32.fadd, (0x3F800001, HALF_ULP), RNE, 0x3F800002, NX),
    (fp32.fadd, (0x3F800001, HALF_ULP), RTZ, 0x3F800001, NX),
    (fp32.fadd, (0x00000000, 0x80000000), RNE, 0x00000000, 0),
    (fp32.fadd, (0x00000000, 0x80000000), RDN, 0x80000000, 0),
    (fp32.fadd, (0x80000000, 0x80000000), RNE, 0x80000000, 0),
    (fp32.fadd, (ONE, 0xBF800000), RDN, 0x80000000, 0),
    (fp32.fadd, (MAX, MAX), RNE, INF, OF | NX),
    (fp32.fadd, (MAX, MAX), RTZ, MAX, OF | NX),
    (fp32.fadd, (MAX, MAX), RDN, MAX, OF | NX),
    (fp32.fadd, (MAX | 0x80000000, MAX | 0x80000000), RUP, MAX | 0x80000000, OF | NX),
    (fp32.fadd, (0x007FFFFF, MIN_SUB), RNE, MIN_NORMAL, 0),
    (fp32.fsub, (INF, INF), RNE, QNAN, NV),
    (fp32.fadd, (SNAN, ONE), RNE, QNAN, NV),
    (fp32.fadd, (QNAN, ONE), RNE, QNAN, 0),
    (fp32.fmul, (MIN_SUB, 0x3F000000), RNE, 0x00000000, UF | NX),
    (fp32.fmul, (MIN_SUB, 0x3F000000), RUP, MIN_SUB, UF | NX),
    (fp32.fmul, (MIN_SUB, 0x3F000000), RMM, MIN_SUB, UF | NX),
    (fp32.fmul, (MIN_NORMAL, 0x3F000000), RNE, 0x00400000, 0),
    # tiny after rounding: the unbounded result is below the smallest normal
    (fp32.fmul, (0x3F7FFFFF, MIN_NORMAL), RNE, MIN_NORMAL, UF | NX),
    # not tiny after rounding although the exact product is below it
    (fp32.fmul, (0x00800001, 0x3F7FFFFE), RNE, MIN_NORMAL, NX),
    (fp32.fmul, (INF, 0x00000000), RNE, QNAN, NV),
    (fp32.fmadd, (INF, 0x00000000, QNAN), RNE, QNAN, NV),
    (fp32.fmadd, (0x3FC00000, 0x3FC00000, 0xC0100000), RNE, 0x00000000, 0),
    (fp32.fmadd, (0x3FC00000, 0x3FC00000, 0xC0100000), RDN, 0x80000000, 0),
    (fp32.fmadd, (ONE, ONE, HALF_ULP), RNE, ONE, NX),
    (fp32.fmsub, (ONE, THREE, THREE), RNE, 0x00000000, 0),
    (fp32.fnmadd, (ONE, THREE, ONE), RNE, 0xC0800000, 0),
    (fp32.fnmsub, (ONE, THREE, ONE), RNE, 0xC0000000, 0),
    (fp32.fdiv, (ONE, THREE), RNE, 0x3EAAAAAB, NX),
    (fp32.fdiv, (ONE, THREE), RTZ, 0x3EAAAAAA, NX),
    (fp32.fdiv, (ONE, THREE), RDN, 0x3EAAAAAA, NX),
    (fp32.fdiv, (ONE, THREE), RUP, 0x3EAAAAAB, NX),
    (fp32.fdiv, (ONE, 0x00000000), RNE, INF, DZ),
    (fp32.fdiv, (0x80000000, 0x00000000), RNE, QNAN, NV),
    (fp32.fsqrt, (0x40000000,), RNE, 0x3FB504F3, NX),
    (fp32.fsqrt, (0x40800000,), RNE, 0x40000000, 0),
    (fp32.fsqrt, (0x80000000,), RNE, 0x80000000, 0),
    (fp32.fsqrt, (0xBF800000,), RNE, QNAN, NV),
    (fp32.fcvt_w_s, (0x40200000,), RNE, 2, NX),
    (fp32.fcvt_w_s, (0x40200000,), RMM, 3, NX),
    (fp32.fcvt_w_s, (0xC0200000,), RNE, 0xFFFFFFFE, NX),
    (fp32.fcvt_w_s, (0xC0200000,), RDN, 0xFFFFFFFD, NX),
    (fp32.fcvt_w_s, (0xC0200000,), RUP, 0xFFFFFFFE, NX),
    (fp32.fcvt_w_s, (0x4F000000,), RNE, 0x7FFFFFFF, NV),
    (fp32.fcvt_w_s, (0xCF000000,), RNE, 0x80000000, 0),
    (fp32.fcvt_w_s, (QNAN,), RNE, 0x7FFFFFFF, NV),
    (fp32.fcvt_w_s, (0xFF800000,), RNE, 0x80000000, NV),
    (fp32.fcvt_wu_s, (0xBF800000,), RNE, 0, NV),
    (fp32.fcvt_wu_s, (0xBF000000,), RTZ, 0, NX),
    (fp32.fcvt_wu_s, (0xBF000000,), RDN, 0, NV),
    (fp32.fcvt_wu_s, (QNAN,), RNE, 0xFFFFFFFF, NV),
    (fp32.fcvt_wu_s, (0x4F800000,), RNE, 0xFFFFFFFF, NV),
    (fp32.fcvt_s_w, (0x7FFFFFFF,), RNE, 0x4F000000, NX),
    (fp32.fcvt_s_w, (0x7FFFFFFF,), RTZ, 0x4EFFFFFF, NX),
    (fp32.fcvt_s_w, (0x80000000,), RNE, 0xCF000000, 0),
    (fp32.fcvt_s_wu, (0xFFFFFFFF,), RTZ, 0x4F7FFFFF, NX),
    (fp32.fcvt_s_w, (0x01000001,), RNE, 0x4B800000, NX),
    (fp32.fmin, (0x00000000, 0x80000000), None, 0x80000000, 0),
    (fp32.fmax, (0x80000000, 0x00000000), None, 0x00000000, 0),
    (fp32.fmin, (QNAN, ONE), None, ONE, 0),
    (fp32.fmax, (ONE, SNAN), None, ONE, NV),
    (fp32.fmin, (QNAN, SNAN), None, QNAN, NV),
    (fp32.feq, (QNAN, ONE), None, 0, 0),
    (fp32.feq, (SNAN, ONE), None, 0, NV),
    (fp32.feq, (0x80000000, 0x00000000), None, 1, 0),
    (fp32.flt, (QNAN, ONE), None, 0, NV),
    (fp32.fle, (0x80000000, 0x00000000), None, 1, 0),
    (fp32.fsgnjn, (ONE, ONE), None, 0xBF800000, 0),
    (fp32.fsgnjx, (0xBF800000, 0x80000000), None, ONE, 0),
    (fp32.fclass, (0xFF800000,), None, 1 << 0, 0),
    (fp32.fclass, (0x807FFFFF,), None, 1 << 2, 0),
    (fp32.fclass, (0x80000000,), None, 1 << 3, 0),
    (fp32.fclass, (SNAN,), None, 1 << 8, 0),
    (fp32.fclass, (QNAN,), None, 1 << 9, 0),
]


def run_hand_cases():
    failures = []
    for function, operands, mode, result, flags in HAND_CASES:
        arguments = operands + ((mode,) if mode is not None else ())
        got = function(*arguments)
        if got != (result, flags):
            failures.append("%s%s -> (0x%08X, %d), want (0x%08X, %d)" % (
                function.__name__, tuple(hex(x) for x in arguments), got[0], got[1], result, flags))
    return failures


def as_single(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def as_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def random_normal(rng):
    return (rng.getrandbits(1) << 31) | (rng.randint(64, 190) << 23) | rng.getrandbits(23)


def nearest_single(exact):
    """Round an exact value to nearest-even by checking the neighbours of a
    double-rounded guess, independent of the model's rounding code."""
    guess = as_single(float(exact))
    candidates = [guess - 1, guess, guess + 1]
    best = None
    for bits in candidates:
        distance = abs(fp32.to_fraction(bits) - exact)
        key = (distance, bits & 1)
        if best is None or key < best[0]:
            best = (key, bits)
    return best[1]


def random_mismatches(count, seed=1):
    rng = random.Random(seed)
    mismatches = 0
    for _ in range(count):
        a, b, c = random_normal(rng), random_normal(rng), random_normal(rng)
        if fp32.fadd(a, b, RNE)[0] != as_single(as_float(a) + as_float(b)):
            mismatches += 1
        if fp32.fmul(a, b, RNE)[0] != as_single(as_float(a) * as_float(b)):
            mismatches += 1
        exact = fp32.to_fraction(a) * fp32.to_fraction(b) + fp32.to_fraction(c)
        if exact != 0 and fp32.fmadd(a, b, c, RNE)[0] != nearest_single(exact):
            mismatches += 1
    return mismatches


def directed_reference(exact, mode):
    """Round by comparing neighbours of a guess, for results of one sign far
    from zero and from overflow."""
    guess = as_single(float(exact))
    candidates = sorted((fp32.to_fraction(bits), bits) for bits in range(guess - 2, guess + 3))
    below = max(c for c in candidates if c[0] <= exact)
    above = min(c for c in candidates if c[0] >= exact)
    if mode == RDN:
        return below[1]
    if mode == RUP:
        return above[1]
    if mode == RTZ:
        return below[1] if exact > 0 else above[1]
    nearer = sorted([below, above], key=lambda c: abs(c[0] - exact))
    if abs(below[0] - exact) == abs(above[0] - exact):
        return max(below, above, key=lambda c: abs(c[0]))[1]
    return nearer[0][1]


class Fp32Test(unittest.TestCase):
    def test_hand_cases(self):
        self.assertEqual(run_hand_cases(), [])

    def test_random_against_host_float(self):
        self.assertEqual(random_mismatches(3000), 0)

    def test_directed_ties_against_host_float(self):
        rng = random.Random(5)
        for _ in range(500):
            a = (rng.randint(100, 150) << 23) | rng.getrandbits(23)
            b = (rng.getrandbits(1) << 31) | ((a >> 23) - 24) << 23
            self.assertEqual(fp32.fadd(a, b, RNE)[0], as_single(as_float(a) + as_float(b)))

    def test_directed_modes_on_fused_results(self):
        rng = random.Random(9)
        for _ in range(1500):
            a = (rng.getrandbits(1) << 31) | (rng.randint(100, 150) << 23) | rng.getrandbits(23)
            b = (rng.randint(100, 150) << 23) | rng.getrandbits(23)
            c = (rng.randint(80, 170) << 23) | rng.getrandbits(23)
            exact = fp32.to_fraction(a) * fp32.to_fraction(b) + fp32.to_fraction(c)
            if exact == 0:
                continue
            magnitude = exact if exact > 0 else -exact
            if not Fraction(2) ** -100 < magnitude < Fraction(2) ** 100:
                continue
            for mode in (RTZ, RDN, RUP, RMM):
                self.assertEqual(fp32.fmadd(a, b, c, mode)[0], directed_reference(exact, mode))

    def test_divide_and_root_against_host_float(self):
        rng = random.Random(3)
        for _ in range(1000):
            a, b = random_normal(rng), random_normal(rng)
            self.assertEqual(fp32.fdiv(a, b, RNE)[0], as_single(as_float(a) / as_float(b)))
            root = math.sqrt(as_float(a & 0x7FFFFFFF))
            self.assertEqual(fp32.fsqrt(a & 0x7FFFFFFF, RNE)[0], as_single(root))

    def test_checks_catch_broken_rounding(self):
        original = fp32._round_integer

        def ties_away(value, rm, negative):
            if rm == RNE:
                rm = RMM
            return original(value, rm, negative)

        with mock.patch.object(fp32, "_round_integer", ties_away):
            self.assertNotEqual(run_hand_cases(), [])
            self.assertGreater(random_mismatches(2000), 0)


def encode_i(opcode, rd, funct3, rs1, immediate):
    return ((immediate & 0xFFF) << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


class IssTest(unittest.TestCase):
    def test_alu_and_store(self):
        program = [
            encode_i(0x13, 5, 0, 0, -3),            # addi t0, zero, -3
            0x100003B7,                             # lui t2, 0x10000
            encode_i(0x13, 6, 5, 5, 0x401),         # srai t1, t0, 1
            0x0063A023,                             # sw t1, 0(t2)
            0x10500073,                             # wfi
        ]
        machine = iss.Machine(program)
        machine.run()
        self.assertEqual(machine.x[5], 0xFFFFFFFD)
        self.assertEqual(machine.data[0], 0xFFFFFFFE)

    def test_illegal_and_misaligned_traps(self):
        program = [
            encode_i(0x13, 5, 0, 0, 0x100),         # addi t0, zero, 0x100
            0x30529073,                             # csrw mtvec, t0
            0x00000000,                             # illegal
            0x100003B7,                             # lui t2, 0x10000
            encode_i(0x03, 6, 2, 7, 2),             # lw t1, 2(t2)
        ]
        machine = iss.Machine(program, data=[(0, 7)])
        for _ in range(3):
            machine.step()
        self.assertEqual((machine.mcause, machine.mepc, machine.pc), (2, 8, 0x100))
        machine.pc = 12
        machine.step()
        machine.step()
        self.assertEqual((machine.mcause, machine.mepc), (4, 16))

    def test_wfi_wakes_on_enabled_mailbox(self):
        program = [
            0x20000437,                             # lui s0, 0x20000
            encode_i(0x13, 5, 0, 0, 8),             # addi t0, zero, 8
            0x00542223,                             # sw t0, 4(s0)
            0x000012B7,                             # lui t0, 0x1
            encode_i(0x13, 5, 0, 5, -0x800),        # addi t0, t0, -0x800
            0x30429073,                             # csrw mie, t0
            0x10500073,                             # wfi
            encode_i(0x03, 6, 2, 8, 0x00C),         # lw t1, 12(s0)
            encode_i(0x13, 5, 0, 0, 8),             # addi t0, zero, 8
            0x00542023,                             # sw t0, 0(s0)
            0x10500073,                             # wfi
        ]
        machine = iss.Machine(program)
        self.assertEqual(machine.run(), "sleep")
        self.assertEqual(machine.pc, 28)
        machine.host_mailbox(0x1234)
        machine.run()
        self.assertEqual(machine.x[6], 0x1234)


    def test_reads_of_undefined_state_are_errors(self):
        machine = iss.Machine([0x00628333])         # add t1, t0, t1
        with self.assertRaises(RuntimeError):
            machine.step()
        program = [0x100002B7, 0x0042A303]          # lui t0, 0x10000; lw t1, 4(t0)
        machine = iss.Machine(program, data=[(0, 1)])
        machine.step()
        with self.assertRaises(RuntimeError):
            machine.step()


class HostAndMotorTest(unittest.TestCase):
    def test_frames(self):
        mosi = host.write_frame(0x1005, [0xDEADBEEF, 1])
        self.assertEqual(len(mosi), 24 + 64)
        self.assertEqual(host.decode_write(mosi), (0x1005, [0xDEADBEEF, 1]))
        status = host.status_byte(halted=True)
        self.assertEqual(status, 0x61)
        miso = host.miso_read(status, [0x12345678])
        self.assertEqual(host.decode_read(miso, 1), (status, [0x12345678]))
        self.assertEqual(len(host.read_frame(0x3004, 2)), 24 + 8 + 64)

    def test_pwm_widths(self):
        for duty in (0, 5, 24, 1437, 2851, 2874, 2875):
            states = motor.pwm_phase([duty] * 3, first_duty=duty)
            self.assertEqual(motor.pulse_widths(states[2875:2 * 2875]), motor.pwm_on_cycles(duty))
        states = motor.pwm_phase([1000], first_duty=1000)
        self.assertFalse(any(high and low for high, low in states))

    def test_encoder_and_adc(self):
        self.assertEqual(motor.quadrature(0, 2), [(1, 0), (1, 1)])
        self.assertEqual(motor.quadrature(0, -1), [(0, 1)])
        bits = motor.adc_lane_bits(0x0001_8000)
        self.assertEqual(bits[0], 1)
        self.assertEqual(bits[31], 1)
        self.assertEqual(sum(bits), 2)


class VectorsTest(unittest.TestCase):
    def test_all_programs_finish(self):
        from model import vectors
        with tempfile.TemporaryDirectory() as outdir:
            vectors.generate(outdir, 4, None)
            for name, driver in vectors.PROGRAMS:
                # Bench-checked programs have no model expectation file
                if driver is None:
                    self.assertTrue(os.path.isfile(os.path.join(outdir, name + ".prog.hex")), name)
                    continue
                with open(os.path.join(outdir, name + ".expect.hex")) as stream:
                    words = [int(line, 16) for line in stream]
                self.assertEqual(words[0] * 2 + 1, len(words))
                self.assertEqual((words[1], words[2] >> 16), (iss.HOST_MAILBOX_OUT, 0xD0E5))
                self.assertEqual(words[2] & 0xFFFF, 0, name)


if __name__ == "__main__":
    unittest.main()
