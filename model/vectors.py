import argparse
import math
import os
import random
import shutil
import subprocess
import sys
import tempfile

from . import fp32
from . import iss
from . import tables

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
MAX_PROGRAM_WORDS = 400
DONE = 0xD0E50000

ASSEMBLER = ["llvm-mc-14", "-triple=riscv32", "-mattr=+zfinx", "-filetype=obj"]
LINKER = "ld.lld-14"
OBJCOPY = "llvm-objcopy-14"
NM = "llvm-nm-14"
OBJDUMP = "llvm-objdump-14"

LINKER_SCRIPT = """\
SECTIONS
{
  .text 0x00000000 : { *(.text*) }
  .data 0x10000000 : { *(.data*) *(.sdata*) }
  .bss : { *(.bss*) *(.sbss*) *(COMMON) }
  data_end = .;
}
"""

# BUILD


def run_tool(command):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    if result.returncode:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("failed: " + " ".join(command))
    return result.stdout


def words_of(path):
    with open(path, "rb") as stream:
        raw = stream.read()
    raw += b"\0" * (-len(raw) % 4)
    return [int.from_bytes(raw[i:i + 4], "little") for i in range(0, len(raw), 4)]


class Image:
    def __init__(self, name, program, data, symbols):
        self.name = name
        self.program = program
        self.data = data
        self.symbols = symbols

    def index(self, symbol):
        return (self.symbols[symbol] - iss.DATA_BASE) >> 2

    def word(self, symbol):
        return self.symbols[symbol] >> 2


def build(name, workdir):
    script = os.path.join(workdir, "link.ld")
    if not os.path.exists(script):
        with open(script, "w") as stream:
            stream.write(LINKER_SCRIPT)
    source = os.path.join(CASES, name + ".S")
    obj = os.path.join(workdir, name + ".o")
    elf = os.path.join(workdir, name + ".elf")
    text = os.path.join(workdir, name + ".text.bin")
    data = os.path.join(workdir, name + ".data.bin")
    run_tool(ASSEMBLER + ["-I", CASES, "-I", workdir, source, "-o", obj])
    run_tool([LINKER, "-T", script, "--no-relax", "-e", "0", obj, "-o", elf])
    run_tool([OBJCOPY, "-O", "binary", "-j", ".text", elf, text])
    run_tool([OBJCOPY, "-O", "binary", "-j", ".data", elf, data])

    symbols = {}
    for line in run_tool([NM, elf]).splitlines():
        fields = line.split()
        if len(fields) == 3:
            symbols[fields[2]] = int(fields[0], 16)

    program = words_of(text)
    if len(program) > MAX_PROGRAM_WORDS:
        raise SystemExit("%s: %d program words, limit %d" % (name, len(program), MAX_PROGRAM_WORDS))
    pairs = list(enumerate(words_of(data))) if os.path.exists(data) else []
    return Image(name, program, pairs, symbols)


# OUTPUT


def write_words(path, words):
    with open(path, "w") as stream:
        for word in words:
            stream.write("%08X\n" % (word & 0xFFFFFFFF))


def write_pairs(path, pairs):
    words = [len(pairs)]
    for address, value in pairs:
        words += [address, value]
    write_words(path, words)


def expect_pairs(machine, extra=()):
    pairs = [(iss.HOST_MAILBOX_OUT, machine.peripheral[iss.MAILBOX_OUT])]
    for index in sorted(machine.written):
        if machine.defined[index] != 0xF:
            raise SystemExit("data word %d is only partly written" % index)
        pairs.append((iss.HOST_DATA + index, machine.data[index]))
    for offset in extra:
        pairs.append((iss.HOST_PERIPHERAL + offset // 4, machine.peripheral[offset]))
    return pairs


def loop_cycles(machine):
    """Cycles from each HOST_IRQ set to its clear, from the rough estimate."""
    lengths = []
    start = None
    for entry in machine.log:
        if entry[0] != "write" or entry[1] != iss.HOST_IRQ:
            continue
        if entry[2]:
            start = entry[3]
        elif start is not None:
            lengths.append(entry[3] - start)
            start = None
    return lengths


# STIMULUS


def workload_stimulus(periods, seed):
    rng = random.Random(seed)
    position = [37, -120, 190, -64]
    speed = [13, -9, 27, 0]
    amplitude = [2600, 3900, 1500, 800]
    frames = []
    positions = []
    for period in range(periods):
        lanes = []
        for axis in range(4):
            angle = 2 * math.pi * ((position[axis] * 4) % 4096) / 4096 + 0.3 * axis
            phase_u = int(round(amplitude[axis] * math.cos(angle))) + rng.randint(-40, 40)
            phase_v = int(round(amplitude[axis] * math.cos(angle - 2 * math.pi / 3))) + rng.randint(-40, 40)
            lanes.append(((phase_v & 0xFFFF) << 16) | (phase_u & 0xFFFF))
        lanes.append((0x0A00 + period) << 16 | (19200 + rng.randint(-300, 300)))
        frames.append(lanes)
        positions.append(list(position))
        position = [p + s for p, s in zip(position, speed)]
    return frames, positions


def fp_random_rows(seed, count=4):
    rng = random.Random(seed)
    lines = []
    for row in range(count):
        kind = row % 4
        if kind == 0:
            words = [rng.getrandbits(32) for _ in range(3)]
        elif kind == 1:
            exponent = rng.randint(100, 150)
            words = [(rng.getrandbits(1) << 31) | (rng.randint(exponent - 2, exponent + 2) << 23)
                     | rng.getrandbits(23) for _ in range(3)]
        elif kind == 2:
            words = [(rng.getrandbits(1) << 31) | (rng.randint(0, 3) << 23) | rng.getrandbits(23)
                     for _ in range(2)]
            words.append((rng.randint(60, 66) << 23) | rng.getrandbits(23))
        else:
            a = (rng.randint(110, 140) << 23) | rng.getrandbits(23)
            words = [a, a ^ 0x80000000 ^ rng.getrandbits(3), rng.getrandbits(32)]
        lines.append("    .word " + ", ".join("0x%08X" % w for w in words))
    return "\n".join(lines) + "\n"


RANDOM_POOL = ["t0", "t1", "t2", "t3", "t4", "t5", "t6", "a0", "a1", "a2", "a3", "a4", "a5", "a6", "a7"]


ISA_MIX = {"alu": 28, "immediate": 18, "lui": 3, "load": 10, "store": 8, "fp": 22, "divide": 6,
           "trig": 0, "branch": 5}
TRIG_MIX = {"alu": 20, "immediate": 10, "lui": 2, "load": 6, "store": 6, "fp": 16, "divide": 12,
            "trig": 24, "branch": 4}


def random_block(seed, count, mix, prefix):
    # A small register pool makes most results feed an instruction within a
    # few cycles, so every forwarding path and hazard sees traffic.
    rng = random.Random(seed)
    pool = RANDOM_POOL
    kinds = list(mix)
    weights = [mix[kind] for kind in kinds]
    lines = ["    la s7, %s_seed" % prefix, "    la s8, %s_scratch" % prefix, "    csrwi fcsr, 0"]
    lines += ["    lw %s, %d(s7)" % (register, 4 * i) for i, register in enumerate(pool)]
    written = set()
    label = 0
    skip = 0

    def source():
        return "zero" if rng.random() < 0.05 else rng.choice(pool)

    emitted = 0
    while emitted < count:
        rd = rng.choice(pool)
        kind = rng.choices(kinds, weights)[0]
        if kind == "alu":
            op = rng.choice(["add", "sub", "and", "or", "xor", "sll", "srl", "sra", "slt", "sltu"])
            line = "%s %s, %s, %s" % (op, rd, source(), source())
        elif kind == "immediate":
            op = rng.choice(["addi", "andi", "ori", "xori", "slti", "sltiu", "slli", "srli", "srai"])
            if op in ("slli", "srli", "srai"):
                immediate = rng.randint(0, 31)
            else:
                immediate = rng.randint(-2048, 2047)
            line = "%s %s, %s, %d" % (op, rd, source(), immediate)
        elif kind == "lui":
            line = "lui %s, 0x%05X" % (rd, rng.getrandbits(20))
        elif kind == "load":
            if not written:
                continue
            word = rng.choice(sorted(written))
            op = rng.choice(["lw", "lh", "lhu", "lb", "lbu"])
            size = {"lw": 4, "lh": 2, "lhu": 2, "lb": 1, "lbu": 1}[op]
            offset = 4 * word + size * rng.randint(0, 4 // size - 1)
            line = "%s %s, %d(s8)" % (op, rd, offset)
        elif kind == "store":
            word = rng.randint(0, 15)
            op = rng.choice(["sw", "sh", "sb"]) if word in written else "sw"
            size = {"sw": 4, "sh": 2, "sb": 1}[op]
            offset = 4 * word + size * rng.randint(0, 4 // size - 1)
            written.add(word)
            line = "%s %s, %d(s8)" % (op, source(), offset)
        elif kind == "fp":
            op = rng.choice(["fadd.s", "fsub.s", "fmul.s", "fmadd.s", "fnmsub.s", "fmin.s", "fmax.s",
                             "feq.s", "flt.s", "fsgnjx.s", "fcvt.w.s", "fcvt.s.w", "fclass.s"])
            if op in ("fmadd.s", "fnmsub.s"):
                line = "%s %s, %s, %s, %s" % (op, rd, source(), source(), source())
            elif op in ("fcvt.w.s", "fcvt.s.w", "fclass.s"):
                line = "%s %s, %s" % (op, rd, source())
            else:
                line = "%s %s, %s, %s" % (op, rd, source(), source())
        elif kind == "divide":
            if rng.random() < 0.5:
                line = "fdiv.s %s, %s, %s" % (rd, source(), source())
            else:
                line = "fsqrt.s %s, %s" % (rd, source())
        elif kind == "trig":
            line = "%s %s, %s" % (rng.choice(["fsin", "fcos", "fatan"]), rd, source())
        else:
            if skip:
                continue
            op = rng.choice(["beq", "bne", "blt", "bge", "bltu", "bgeu"])
            label += 1
            skip = rng.randint(1, 2)
            lines.append("    %s %s, %s, %s_%d" % (op, source(), source(), prefix, label))
            emitted += 1
            continue
        lines.append("    " + line)
        emitted += 1
        if skip:
            skip -= 1
            if not skip:
                lines.append("%s_%d:" % (prefix, label))
    if skip:
        lines.append("%s_%d:" % (prefix, label))
    for register in pool:
        lines.append("    put %s" % register)
    lines.append("    csrr t0, fflags")
    lines.append("    put t0")
    return "\n".join(lines) + "\n"


def isa_random_data(seed):
    rng = random.Random(seed + 1)
    values = []
    for i in range(len(RANDOM_POOL)):
        if i % 3 == 0:
            values.append(fp32.from_float(rng.uniform(-8, 8)))
        else:
            values.append(rng.getrandbits(32))
    return "".join("    .word 0x%08X\n" % v for v in values)


# DRIVERS


class Result:
    def __init__(self, machine, image, expect, extra_files=None, note=""):
        self.machine = machine
        self.image = image
        self.expect = expect
        self.extra_files = extra_files or {}
        self.note = note


def drive_simple(image, banks):
    machine = iss.Machine(image.program, banks, image.data)
    machine.run()
    return Result(machine, image, expect_pairs(machine))


def drive_workload(image, banks):
    machine = iss.Machine(image.program, banks, image.data)
    periods = image.data[image.index("params")][1]
    axes = image.data[image.index("params") + 1][1]
    frames, positions = workload_stimulus(periods, seed=4)
    passes = image.data[image.index("params") + 21][1]
    machine.run()
    duties = []
    for period in range(periods):
        for axis in range(4):
            machine.set_encoder(axis, positions[period][axis])
        machine.adc_frame(frames[period])
        machine.run()
        for axis in range(4):
            for phase in range(3):
                duties.append(machine.peripheral[iss.duty_offset(axis, phase)])

    # The testbench repeats the last frame through the full-load passes, so
    # their results do not depend on which frame each pass happens to read.
    if passes:
        machine.adc_frame(frames[-1])
        machine.run()
        for axis in range(4):
            for phase in range(3):
                duties.append(machine.peripheral[iss.duty_offset(axis, phase)])
    duty_registers = [iss.duty_offset(axis, phase) for axis in range(axes) for phase in range(3)]
    files = {
        "adc": [word for frame in frames for word in frame],
        "enc": [p for frame in positions for p in frame],
        "duty": duties,
        "full": [passes],
    }
    cycles = loop_cycles(machine)
    note = "estimated loop cycles %s" % cycles
    return Result(machine, image, expect_pairs(machine, duty_registers), files, note)


def drive_mailbox(image, banks):
    machine = iss.Machine(image.program, banks, image.data)
    machine.run()
    if image.name != "idle" and machine.peripheral[iss.MAILBOX_OUT]:
        raise SystemExit("%s: finished before the host wrote MAILBOX_IN" % image.name)
    machine.host_mailbox(0x00000001)
    machine.run()
    extra = []
    if image.name == "idle":
        extra = [iss.PWM_CTRL, iss.DRV_CTRL] + [iss.duty_offset(a, p) for a in range(4) for p in range(3)]
    return Result(machine, image, expect_pairs(machine, extra))


def drive_hammer(image, banks):
    machine = iss.Machine(image.program, banks, image.data)
    if machine.run(limit=3000, stop_at_limit=True) != "limit":
        raise SystemExit("hammer: stopped before the host wrote MAILBOX_IN")
    machine.host_mailbox(0x00000001)
    machine.run()
    return Result(machine, image, expect_pairs(machine))


def drive_patch(image, banks):
    machine = iss.Machine(image.program, banks, image.data)
    if machine.run(limit=500, stop_at_limit=True) != "limit":
        raise SystemExit("patch: stopped before the host patched it")
    patches = patch_words(image)
    for address, word in patches:
        machine.program[address] = word
    machine.run()
    return Result(machine, image, expect_pairs(machine), {"patch": patches})


def patch_words(image):
    nop = 0x00000013
    li_a1 = 0x00000593 | (0x2A5 << 20)
    return [(image.word("patch_site"), nop), (image.word("patch_value"), li_a1)]


PROGRAMS = [
    ("isa", drive_simple),
    ("fp", drive_simple),
    ("trigdiv", drive_simple),
    ("workload", drive_workload),
    ("partial", drive_workload),
    ("idle", drive_mailbox),
    ("wfi", drive_mailbox),
    ("hammer", drive_hammer),
    ("patch", drive_patch),
    # Checked by the testbench itself, so only the program is written
    ("bench_tiny", None),
    ("bench_host", None),
    ("bench_hazard", None),
    ("bench_sleep", None),
    ("bench_stores", None),
]


# MAIN


def check_fits(image, banks):
    used = (image.symbols["data_end"] - iss.DATA_BASE) >> 2
    if used > 256 * banks:
        raise SystemExit("%s: %d data words, more than %d banks hold" % (image.name, used, banks))
    return used


def generate(outdir, banks, keep):
    os.makedirs(outdir, exist_ok=True)
    workdir = keep or tempfile.mkdtemp(prefix="wigeon-vectors-")
    os.makedirs(workdir, exist_ok=True)
    try:
        generated = {
            "fp_random.S": fp_random_rows(seed=11),
            "isa_random.S": random_block(7, 68, ISA_MIX, "random"),
            "isa_random_data.S": isa_random_data(seed=7),
            "trigdiv_random.S": random_block(13, 90, TRIG_MIX, "mixed"),
            "trigdiv_random_data.S": isa_random_data(seed=13),
        }
        for file_name, text in generated.items():
            with open(os.path.join(workdir, file_name), "w") as stream:
                stream.write(text)
        for name, driver in PROGRAMS:
            image = build(name, workdir)
            if keep:
                listing = run_tool([OBJDUMP, "-d", "--mattr=+zfinx",
                                    os.path.join(workdir, name + ".elf")])
                with open(os.path.join(workdir, name + ".lst"), "w") as stream:
                    stream.write(listing)
            used = check_fits(image, banks)
            base = os.path.join(outdir, name)
            if driver is None:
                write_words(base + ".prog.hex", [len(image.program)] + image.program)
                print("%-9s program %3d words, checked by the testbench" % (name, len(image.program)))
                continue
            result = driver(image, banks)
            machine = result.machine
            status = machine.peripheral[iss.MAILBOX_OUT]
            if status >> 16 != DONE >> 16:
                raise SystemExit("%s: MAILBOX_OUT 0x%08X, program did not finish" % (name, status))
            write_words(base + ".prog.hex", [len(image.program)] + image.program)
            write_pairs(base + ".data.hex", image.data)
            write_pairs(base + ".expect.hex", result.expect)
            for kind, words in result.extra_files.items():
                if kind == "patch":
                    write_pairs(base + ".patch.hex", words)
                else:
                    write_words(base + "." + kind + ".hex", words)
            print("%-9s program %3d words, data %3d loaded of %3d used, expect %3d, errors %d, "
                  "%d instructions %s" % (name, len(image.program), len(image.data), used,
                                          len(result.expect), status & 0xFFFF, machine.retired,
                                          result.note))
            if status & 0xFFFF:
                print("%s: the program counted %d errors in the model" % (name, status & 0xFFFF))
        tables.write_hex(os.path.join(outdir, "sin_table.hex"), tables.sin_table())
        tables.write_hex(os.path.join(outdir, "atan_table.hex"), tables.atan_table())
    finally:
        if not keep:
            shutil.rmtree(workdir)


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.vectors")
    parser.add_argument("outdir", nargs="?", default=os.path.join("tb", "vectors"))
    parser.add_argument("--banks", type=int, default=4, choices=(2, 4, 8))
    parser.add_argument("--keep", help="keep objects and listings in this directory")
    arguments = parser.parse_args()
    generate(arguments.outdir, arguments.banks, arguments.keep)


if __name__ == "__main__":
    main()
