from . import fp32
from . import trig

PROGRAM_WORDS = 1024
DATA_BASE = 0x10000000
PERIPHERAL_BASE = 0x20000000
PERIPHERAL_SIZE = 0x1000
MASK32 = 0xFFFFFFFF

# TRAP CAUSES
CAUSE_MISALIGNED_FETCH = 0
CAUSE_ILLEGAL = 2
CAUSE_BREAKPOINT = 3
CAUSE_MISALIGNED_LOAD = 4
CAUSE_MISALIGNED_STORE = 6
CAUSE_ECALL = 11
CAUSE_EXTERNAL = 0x8000000B

# PERIPHERAL OFFSETS
IRQ_PENDING = 0x000
IRQ_ENABLE = 0x004
HOST_IRQ = 0x008
MAILBOX_IN = 0x00C
MAILBOX_OUT = 0x010
FAULT_STATUS = 0x014
DRV_CTRL = 0x018
INPUTS = 0x01C
PWM_PERIOD = 0x100
PWM_CTRL = 0x104
PWM_DEADTIME = 0x108
PWM_COUNT = 0x10C
DUTY_BASE = 0x140
QEI_POS = 0x200
QEI_ERR = 0x210
ADC_CTRL = 0x300
ADC_DEST = 0x304
ADC_STATUS = 0x308

IRQ_PWM = 1
IRQ_ADC = 2
IRQ_TRIP = 4
IRQ_MAILBOX = 8

# HOST WORD ADDRESSES
HOST_DATA = 0x1000
HOST_MAILBOX_IN = 0x3003
HOST_MAILBOX_OUT = 0x3004
HOST_PERIPHERAL = 0x4000

# CSR ADDRESSES
CSR_FFLAGS = 0x001
CSR_FRM = 0x002
CSR_FCSR = 0x003
CSR_MSTATUS = 0x300
CSR_MISA = 0x301
CSR_MIE = 0x304
CSR_MTVEC = 0x305
CSR_MSCRATCH = 0x340
CSR_MEPC = 0x341
CSR_MCAUSE = 0x342
CSR_MTVAL = 0x343
CSR_MIP = 0x344
FP_CSRS = (CSR_FFLAGS, CSR_FRM, CSR_FCSR)

MISA_VALUE = 0x40000100
MSTATUS_MIE = 1 << 3
MSTATUS_MPIE = 1 << 7
MSTATUS_MPP = 3 << 11
MEIE = 1 << 11


def signed(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def source_registers(word):
    opcode = word & 0x7F
    funct3 = (word >> 12) & 7
    rs1 = (word >> 15) & 0x1F
    rs2 = (word >> 20) & 0x1F
    funct7 = word >> 25
    if opcode in (0x67, 0x03, 0x13, 0x0B):
        return (rs1,)
    if opcode in (0x63, 0x23, 0x33):
        return (rs1, rs2)
    if opcode == 0x73:
        return (rs1,) if funct3 in (1, 2, 3) else ()
    if opcode in (0x43, 0x47, 0x4B, 0x4F):
        return (rs1, rs2, word >> 27)
    if opcode == 0x53:
        return (rs1,) if funct7 in (0x2C, 0x60, 0x68, 0x70) else (rs1, rs2)
    return ()


def duty_offset(axis, phase):
    return DUTY_BASE + 0x10 * axis + 4 * phase


class Trap(Exception):
    def __init__(self, cause):
        super().__init__(cause)
        self.cause = cause


class Timing:
    """Rough issue-cycle estimate from the forwarding and latency tables."""

    ALU, LOAD, FMA, TRIG, DIV = range(5)
    READY = {ALU: 1, LOAD: 3, FMA: 4, TRIG: 9, DIV: 20}

    def __init__(self):
        self.cycle = 0
        self.ready = [0] * 32
        self.pending = [0] * 32
        self.divider_free = 0
        self.fp_done = 0
        self.rounding_ready = 0

    def issue(self, kind, sources, rd, fp=False, fp_csr=False, rounding_write=False, taken=False):
        start = self.cycle + 1
        for register in sources:
            if register:
                start = max(start, self.ready[register])
        if rd:
            start = max(start, self.pending[rd])
        if kind == self.DIV:
            start = max(start, self.divider_free)
        if fp_csr:
            start = max(start, self.fp_done)
        if fp:
            start = max(start, self.rounding_ready)

        if rd:
            self.ready[rd] = start + self.READY[kind]
            if kind in (self.TRIG, self.DIV):
                self.pending[rd] = self.ready[rd]
        if kind == self.DIV:
            self.divider_free = start + 20
        if fp:
            self.fp_done = max(self.fp_done, start + self.READY[kind] + (1 if kind == self.FMA else 0))
        if rounding_write:
            self.rounding_ready = start + 5
        self.cycle = start + (2 if taken else 0)
        return start


class Machine:
    def __init__(self, program, num_banks=4, data=()):
        self.num_banks = num_banks
        self.program = [0] * PROGRAM_WORDS
        for index, word in enumerate(program):
            self.program[index] = word & MASK32
        self.data = [0] * (256 * num_banks)
        for index, value in data:
            self.data[index] = value & MASK32
        self.x = [0] * 32
        self.pc = 0
        self.retired = 0
        self.timing = Timing()

        self.mstatus = 0
        self.mie = 0
        self.mtvec = 0
        self.mscratch = 0
        self.mepc = 0
        self.mcause = 0
        self.fflags = 0
        self.frm = 0

        self.peripheral = {
            IRQ_PENDING: 0, IRQ_ENABLE: 0, HOST_IRQ: 0, MAILBOX_IN: 0,
            MAILBOX_OUT: 0, FAULT_STATUS: 0, DRV_CTRL: 0, INPUTS: 0,
            PWM_PERIOD: 2874, PWM_CTRL: 0, PWM_DEADTIME: 23, PWM_COUNT: 0,
            QEI_ERR: 0, ADC_CTRL: 0, ADC_DEST: 0, ADC_STATUS: 0,
        }
        for axis in range(4):
            self.peripheral[QEI_POS + 4 * axis] = 0
            for phase in range(3):
                self.peripheral[duty_offset(axis, phase)] = 0

        self.asleep = False
        self.log = []
        self.strict = True
        self.defined = [0] * len(self.data)
        for index, _ in data:
            self.defined[index] = 0xF
        self.written = set()
        self.x_defined = {0}

    # EVENTS

    def interrupt_pending(self):
        pending = self.peripheral[IRQ_PENDING] & self.peripheral[IRQ_ENABLE]
        return bool(pending) and bool(self.mie & MEIE)

    def adc_frame(self, lanes):
        destination = self.peripheral[ADC_DEST]
        for lane, word in enumerate(lanes):
            self.data_write((destination + lane) % len(self.data), word & MASK32, 0xF)
        status = self.peripheral[ADC_STATUS]
        self.peripheral[ADC_STATUS] = (status & ~0xFFFF) | ((status + 1) & 0xFFFF)
        self.peripheral[IRQ_PENDING] |= IRQ_ADC

    def host_mailbox(self, value):
        self.peripheral[MAILBOX_IN] = value & MASK32
        self.peripheral[IRQ_PENDING] |= IRQ_MAILBOX

    def pwm_wrap(self):
        self.peripheral[IRQ_PENDING] |= IRQ_PWM

    def set_encoder(self, axis, position):
        self.peripheral[QEI_POS + 4 * axis] = position & MASK32

    def host_read(self, address):
        if HOST_DATA <= address < HOST_DATA + len(self.data):
            return self.data[address - HOST_DATA]
        if address == HOST_MAILBOX_IN:
            return self.peripheral[MAILBOX_IN]
        if address == HOST_MAILBOX_OUT:
            return self.peripheral[MAILBOX_OUT]
        if HOST_PERIPHERAL <= address < HOST_PERIPHERAL + PERIPHERAL_SIZE // 4:
            return self.peripheral.get(4 * (address - HOST_PERIPHERAL), 0)
        raise ValueError("no model of host address 0x%04X" % address)

    # MEMORY

    def data_write(self, index, value, byte_enable, core=False):
        self.defined[index] |= byte_enable
        if core:
            self.written.add(index)
        mask = 0
        for lane in range(4):
            if byte_enable >> lane & 1:
                mask |= 0xFF << (8 * lane)
        self.data[index] = (self.data[index] & ~mask | value & mask) & MASK32

    def peripheral_write(self, offset, value, byte_enable):
        if offset not in self.peripheral or offset in (MAILBOX_IN, INPUTS, PWM_COUNT, ADC_STATUS):
            return
        mask = 0
        for lane in range(4):
            if byte_enable >> lane & 1:
                mask |= 0xFF << (8 * lane)
        merged = (self.peripheral[offset] & ~mask | value & mask) & MASK32
        if offset in (IRQ_PENDING, FAULT_STATUS):
            self.peripheral[offset] &= ~(value & mask) & MASK32
        elif offset == ADC_CTRL:
            self.peripheral[offset] = merged & 1
            if merged & 2:
                self.log.append(("adc_start", self.timing.cycle))
        elif offset == QEI_ERR:
            self.peripheral[offset] = 0
        elif offset == HOST_IRQ:
            self.peripheral[offset] = merged & 1
        else:
            self.peripheral[offset] = merged
        self.log.append(("write", offset, self.peripheral[offset], self.timing.cycle))

    def load(self, address, size):
        if address % size:
            raise Trap(CAUSE_MISALIGNED_LOAD)
        word_address = address & ~3
        if DATA_BASE <= word_address < DATA_BASE + 4 * len(self.data):
            index = (word_address - DATA_BASE) >> 2
            needed = ((1 << size) - 1) << (address & 3)
            if self.strict and self.defined[index] & needed != needed:
                raise RuntimeError("load from undefined data word %d at pc 0x%X" % (index, self.pc))
            word = self.data[index]
        elif PERIPHERAL_BASE <= word_address < PERIPHERAL_BASE + PERIPHERAL_SIZE:
            word = self.peripheral.get(word_address - PERIPHERAL_BASE, 0)
        else:
            word = 0
        shift = 8 * (address & 3)
        return (word >> shift) & ((1 << (8 * size)) - 1)

    def store(self, address, size, value):
        if address % size:
            raise Trap(CAUSE_MISALIGNED_STORE)
        word_address = address & ~3
        shift = 8 * (address & 3)
        byte_enable = ((1 << size) - 1) << (address & 3)
        shifted = (value << shift) & MASK32
        if DATA_BASE <= word_address < DATA_BASE + 4 * len(self.data):
            self.data_write((word_address - DATA_BASE) >> 2, shifted, byte_enable, core=True)
        elif PERIPHERAL_BASE <= word_address < PERIPHERAL_BASE + PERIPHERAL_SIZE:
            self.peripheral_write(word_address - PERIPHERAL_BASE, shifted, byte_enable)

    # CSRS

    def csr_read(self, number):
        if number == CSR_FFLAGS:
            return self.fflags
        if number == CSR_FRM:
            return self.frm
        if number == CSR_FCSR:
            return self.frm << 5 | self.fflags
        if number == CSR_MSTATUS:
            return self.mstatus | MSTATUS_MPP
        if number == CSR_MISA:
            return MISA_VALUE
        if number == CSR_MIE:
            return self.mie
        if number == CSR_MTVEC:
            return self.mtvec
        if number == CSR_MSCRATCH:
            return self.mscratch
        if number == CSR_MEPC:
            return self.mepc
        if number == CSR_MCAUSE:
            return self.mcause
        if number == CSR_MTVAL:
            return 0
        if number == CSR_MIP:
            return MEIE if self.peripheral[IRQ_PENDING] & self.peripheral[IRQ_ENABLE] else 0
        if number in (0xB00, 0xC00):
            return self.timing.cycle & MASK32
        if number in (0xB80, 0xC80):
            return self.timing.cycle >> 32
        if number in (0xB02, 0xC02):
            return self.retired & MASK32
        if number in (0xB82, 0xC82):
            return self.retired >> 32
        if 0xF11 <= number <= 0xF14:
            return 0
        raise Trap(CAUSE_ILLEGAL)

    def csr_write(self, number, value):
        if number >> 10 == 3:
            raise Trap(CAUSE_ILLEGAL)
        if number == CSR_FFLAGS:
            self.fflags = value & 0x1F
        elif number == CSR_FRM:
            self.frm = value & 7
        elif number == CSR_FCSR:
            self.fflags = value & 0x1F
            self.frm = (value >> 5) & 7
        elif number == CSR_MSTATUS:
            self.mstatus = value & (MSTATUS_MIE | MSTATUS_MPIE)
        elif number == CSR_MIE:
            self.mie = value & MEIE
        elif number == CSR_MTVEC:
            self.mtvec = value & ~3 & MASK32
        elif number == CSR_MSCRATCH:
            self.mscratch = value & MASK32
        elif number == CSR_MEPC:
            self.mepc = value & ~3 & MASK32
        elif number == CSR_MCAUSE:
            self.mcause = value & MASK32
        elif number == 0xB00:
            self.timing.cycle = (self.timing.cycle & ~MASK32) | value
        elif number == 0xB02:
            self.retired = (self.retired & ~MASK32) | value
        elif number == 0xB80:
            self.timing.cycle = (self.timing.cycle & MASK32) | value << 32
        elif number == 0xB82:
            self.retired = (self.retired & MASK32) | value << 32

    # EXECUTION

    def take_trap(self, cause, pc):
        self.mepc = pc & ~3
        self.mcause = cause
        if self.mstatus & MSTATUS_MIE:
            self.mstatus = (self.mstatus & ~MSTATUS_MIE) | MSTATUS_MPIE
        else:
            self.mstatus &= ~MSTATUS_MPIE
        self.pc = self.mtvec
        self.timing.cycle += 3

    def run(self, limit=200000, stop_at_limit=False):
        """Run until the core sleeps in WFI. Returns "sleep" or "limit"."""
        start = self.retired
        if self.asleep:
            if not self.interrupt_pending():
                return "sleep"
            self.asleep = False
        while not self.asleep:
            if self.retired - start >= limit:
                if stop_at_limit:
                    return "limit"
                raise RuntimeError("no WFI within %d instructions, pc 0x%X" % (limit, self.pc))
            if self.interrupt_pending() and self.mstatus & MSTATUS_MIE:
                self.take_trap(CAUSE_EXTERNAL, self.pc)
            self.step()
        return "sleep"

    def step(self):
        pc = self.pc
        try:
            if pc & 3:
                raise Trap(CAUSE_MISALIGNED_FETCH)
            word = self.program[(pc >> 2) % PROGRAM_WORDS] if pc < 4 * PROGRAM_WORDS else 0
            if self.strict:
                for register in source_registers(word):
                    if register not in self.x_defined:
                        raise RuntimeError("x%d read before it is written, pc 0x%X" % (register, pc))
            self.execute(word, pc)
            self.retired += 1
        except Trap as trap:
            self.take_trap(trap.cause, pc)

    def write(self, rd, value):
        if rd:
            self.x[rd] = value & MASK32
            self.x_defined.add(rd)

    def rounding(self, field):
        mode = self.frm if field == 7 else field
        if mode > 4:
            raise Trap(CAUSE_ILLEGAL)
        return mode

    def execute(self, word, pc):
        opcode = word & 0x7F
        rd = (word >> 7) & 0x1F
        funct3 = (word >> 12) & 7
        rs1 = (word >> 15) & 0x1F
        rs2 = (word >> 20) & 0x1F
        funct7 = word >> 25
        a = self.x[rs1]
        b = self.x[rs2]
        timing = self.timing
        next_pc = pc + 4

        if opcode == 0x37:
            self.write(rd, word & 0xFFFFF000)
            timing.issue(Timing.ALU, (), rd)
        elif opcode == 0x17:
            self.write(rd, pc + (word & 0xFFFFF000))
            timing.issue(Timing.ALU, (), rd)
        elif opcode == 0x6F:
            offset = sign_extend(((word >> 31) << 20) | (((word >> 12) & 0xFF) << 12)
                                 | (((word >> 20) & 1) << 11) | (((word >> 21) & 0x3FF) << 1), 21)
            target = (pc + offset) & MASK32
            if target & 3:
                raise Trap(CAUSE_MISALIGNED_FETCH)
            self.write(rd, next_pc)
            next_pc = target
            timing.issue(Timing.ALU, (), rd, taken=True)
        elif opcode == 0x67:
            if funct3:
                raise Trap(CAUSE_ILLEGAL)
            target = (a + sign_extend(word >> 20, 12)) & ~1 & MASK32
            if target & 3:
                raise Trap(CAUSE_MISALIGNED_FETCH)
            self.write(rd, next_pc)
            next_pc = target
            timing.issue(Timing.ALU, (rs1,), rd, taken=True)
        elif opcode == 0x63:
            offset = sign_extend(((word >> 31) << 12) | (((word >> 7) & 1) << 11)
                                 | (((word >> 25) & 0x3F) << 5) | (((word >> 8) & 0xF) << 1), 13)
            if funct3 == 0:
                taken = a == b
            elif funct3 == 1:
                taken = a != b
            elif funct3 == 4:
                taken = signed(a) < signed(b)
            elif funct3 == 5:
                taken = signed(a) >= signed(b)
            elif funct3 == 6:
                taken = a < b
            elif funct3 == 7:
                taken = a >= b
            else:
                raise Trap(CAUSE_ILLEGAL)
            if taken:
                target = (pc + offset) & MASK32
                if target & 3:
                    raise Trap(CAUSE_MISALIGNED_FETCH)
                next_pc = target
            timing.issue(Timing.ALU, (rs1, rs2), 0, taken=taken)
        elif opcode == 0x03:
            address = (a + sign_extend(word >> 20, 12)) & MASK32
            if funct3 == 0:
                value = sign_extend(self.load(address, 1), 8)
            elif funct3 == 1:
                value = sign_extend(self.load(address, 2), 16)
            elif funct3 == 2:
                value = self.load(address, 4)
            elif funct3 == 4:
                value = self.load(address, 1)
            elif funct3 == 5:
                value = self.load(address, 2)
            else:
                raise Trap(CAUSE_ILLEGAL)
            self.write(rd, value)
            timing.issue(Timing.LOAD, (rs1,), rd)
        elif opcode == 0x23:
            address = (a + sign_extend(((word >> 25) << 5) | rd, 12)) & MASK32
            if funct3 > 2:
                raise Trap(CAUSE_ILLEGAL)
            self.store(address, 1 << funct3, b & ((1 << (8 << funct3)) - 1))
            timing.issue(Timing.ALU, (rs1, rs2), 0)
        elif opcode == 0x13:
            immediate = sign_extend(word >> 20, 12)
            self.write(rd, self.alu(funct3, funct7, a, immediate & MASK32, immediate=True))
            timing.issue(Timing.ALU, (rs1,), rd)
        elif opcode == 0x33:
            if funct7 not in (0, 0x20) or (funct7 == 0x20 and funct3 not in (0, 5)):
                raise Trap(CAUSE_ILLEGAL)
            self.write(rd, self.alu(funct3, funct7, a, b, immediate=False))
            timing.issue(Timing.ALU, (rs1, rs2), rd)
        elif opcode == 0x0F:
            if funct3 != 0:
                raise Trap(CAUSE_ILLEGAL)
            timing.issue(Timing.ALU, (), 0)
        elif opcode == 0x73:
            next_pc = self.system(word, pc, rd, funct3, rs1, a)
        elif opcode in (0x43, 0x47, 0x4B, 0x4F):
            if (word >> 25) & 3:
                raise Trap(CAUSE_ILLEGAL)
            rs3 = word >> 27
            c = self.x[rs3]
            mode = self.rounding(funct3)
            function = {0x43: fp32.fmadd, 0x47: fp32.fmsub, 0x4B: fp32.fnmsub, 0x4F: fp32.fnmadd}[opcode]
            result, flags = function(a, b, c, mode)
            self.fflags |= flags
            self.write(rd, result)
            timing.issue(Timing.FMA, (rs1, rs2, rs3), rd, fp=True)
        elif opcode == 0x53:
            self.op_fp(word, rd, funct3, rs1, rs2, funct7, a, b)
        elif opcode == 0x0B:
            if funct7 or funct3 > 2:
                raise Trap(CAUSE_ILLEGAL)
            function = (trig.fsin, trig.fcos, trig.fatan)[funct3]
            result, flags = function(a)
            self.fflags |= flags
            self.write(rd, result)
            timing.issue(Timing.TRIG, (rs1,), rd, fp=True)
        else:
            raise Trap(CAUSE_ILLEGAL)
        self.pc = next_pc & MASK32

    def alu(self, funct3, funct7, a, b, immediate):
        shift = b & 0x1F
        if funct3 == 0:
            if not immediate and funct7 == 0x20:
                return a - b
            return a + b
        if funct3 == 1:
            if immediate and (b >> 5) & 0x7F:
                raise Trap(CAUSE_ILLEGAL)
            return a << shift
        if funct3 == 2:
            return int(signed(a) < signed(b))
        if funct3 == 3:
            return int(a < b)
        if funct3 == 4:
            return a ^ b
        if funct3 == 5:
            arithmetic = (b >> 10) & 1 if immediate else funct7 == 0x20
            if immediate and (b >> 5) & 0x7F not in (0, 0x20):
                raise Trap(CAUSE_ILLEGAL)
            if arithmetic:
                return signed(a) >> shift
            return a >> shift
        if funct3 == 6:
            return a | b
        return a & b

    def system(self, word, pc, rd, funct3, rs1, a):
        timing = self.timing
        if funct3 == 0:
            if word == 0x00000073:
                raise Trap(CAUSE_ECALL)
            if word == 0x00100073:
                raise Trap(CAUSE_BREAKPOINT)
            if word == 0x30200073:
                if self.mstatus & MSTATUS_MPIE:
                    self.mstatus |= MSTATUS_MIE
                else:
                    self.mstatus &= ~MSTATUS_MIE
                self.mstatus |= MSTATUS_MPIE
                timing.issue(Timing.ALU, (), 0, taken=True)
                return self.mepc
            if word == 0x10500073:
                timing.issue(Timing.ALU, (), 0)
                if not self.interrupt_pending():
                    self.asleep = True
                return pc + 4
            raise Trap(CAUSE_ILLEGAL)
        if funct3 == 4:
            raise Trap(CAUSE_ILLEGAL)
        number = word >> 20
        source = rs1 if funct3 & 4 else a
        writes = funct3 & 3 == 1 or rs1 != 0
        old = self.csr_read(number)
        if funct3 & 3 == 1:
            new = source
        elif funct3 & 3 == 2:
            new = old | source
        else:
            new = old & ~source
        if writes:
            self.csr_write(number, new & MASK32)
        self.write(rd, old)
        fp_csr = number in FP_CSRS
        timing.issue(Timing.ALU, () if funct3 & 4 else (rs1,), rd, fp_csr=fp_csr,
                     rounding_write=fp_csr and writes and number != CSR_FFLAGS)
        return pc + 4

    def op_fp(self, word, rd, funct3, rs1, rs2, funct7, a, b):
        timing = self.timing
        kind = Timing.FMA
        sources = (rs1, rs2)
        if funct7 == 0x00:
            result, flags = fp32.fadd(a, b, self.rounding(funct3))
        elif funct7 == 0x04:
            result, flags = fp32.fsub(a, b, self.rounding(funct3))
        elif funct7 == 0x08:
            result, flags = fp32.fmul(a, b, self.rounding(funct3))
        elif funct7 == 0x0C:
            result, flags = fp32.fdiv(a, b, self.rounding(funct3))
            kind = Timing.DIV
        elif funct7 == 0x2C and rs2 == 0:
            result, flags = fp32.fsqrt(a, self.rounding(funct3))
            kind = Timing.DIV
            sources = (rs1,)
        elif funct7 == 0x10 and funct3 <= 2:
            result, flags = (fp32.fsgnj, fp32.fsgnjn, fp32.fsgnjx)[funct3](a, b)
        elif funct7 == 0x14 and funct3 <= 1:
            result, flags = (fp32.fmin, fp32.fmax)[funct3](a, b)
        elif funct7 == 0x50 and funct3 <= 2:
            result, flags = (fp32.fle, fp32.flt, fp32.feq)[funct3](a, b)
        elif funct7 == 0x60 and rs2 <= 1:
            function = fp32.fcvt_w_s if rs2 == 0 else fp32.fcvt_wu_s
            result, flags = function(a, self.rounding(funct3))
            sources = (rs1,)
        elif funct7 == 0x68 and rs2 <= 1:
            function = fp32.fcvt_s_w if rs2 == 0 else fp32.fcvt_s_wu
            result, flags = function(a, self.rounding(funct3))
            sources = (rs1,)
        elif funct7 == 0x70 and funct3 == 1 and rs2 == 0:
            result, flags = fp32.fclass(a)
            sources = (rs1,)
        else:
            raise Trap(CAUSE_ILLEGAL)
        self.fflags |= flags
        self.write(rd, result)
        timing.issue(kind, sources, rd, fp=True)
