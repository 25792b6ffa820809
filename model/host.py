WRITE = 0x02
READ = 0x03
STATUS = 0x00

TURNAROUND_BITS = 8

# STATUS BITS, BY MISO BIT TIME
STATUS_ONE = 2
STATUS_HALTED = 3
STATUS_WFI = 4
STATUS_FAULT = 5
STATUS_MBIST = 6
STATUS_TEST = 7
STATUS_READY = 8


def bits_of(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def value_of(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | (bit & 1)
    return value


def write_frame(address, words):
    """MOSI bits of a WRITE frame, MSB first."""
    bits = bits_of(WRITE, 8) + bits_of(address, 16)
    for word in words:
        bits += bits_of(word, 32)
    return bits


def read_frame(address, count):
    """MOSI bits of a READ frame of count words."""
    return bits_of(READ, 8) + bits_of(address, 16) + [0] * (TURNAROUND_BITS + 32 * count)


def status_frame(command=STATUS):
    if command in (WRITE, READ):
        raise ValueError("0x%02X is not a status command" % command)
    return bits_of(command, 8)


def status_byte(halted=False, wfi=False, fault=False, mbist=False, test=False, ready=True):
    """The status byte as it appears on MISO in bit times 1 to 8."""
    flags = {STATUS_ONE: True, STATUS_HALTED: halted, STATUS_WFI: wfi, STATUS_FAULT: fault,
             STATUS_MBIST: mbist, STATUS_TEST: test, STATUS_READY: ready}
    return sum(1 << (8 - time) for time, on in flags.items() if on)


def decode_status(value):
    return {
        "halted": bool(value >> (8 - STATUS_HALTED) & 1),
        "wfi": bool(value >> (8 - STATUS_WFI) & 1),
        "fault": bool(value >> (8 - STATUS_FAULT) & 1),
        "mbist": bool(value >> (8 - STATUS_MBIST) & 1),
        "test": bool(value >> (8 - STATUS_TEST) & 1),
        "ready": bool(value >> (8 - STATUS_READY) & 1),
        "valid": value >> 7 == 0 and bool(value >> (8 - STATUS_ONE) & 1),
    }


def miso_read(status, words):
    """MISO bits that a READ frame returns: status, zeros, then the words."""
    bits = bits_of(status, 8) + [0] * (16 + TURNAROUND_BITS)
    for word in words:
        bits += bits_of(word, 32)
    return bits


def decode_read(miso, count):
    """Split the MISO bits of a READ frame into the status byte and words."""
    start = 8 + 16 + TURNAROUND_BITS
    if len(miso) < start + 32 * count:
        raise ValueError("frame holds fewer than %d words" % count)
    words = [value_of(miso[start + 32 * i:start + 32 * (i + 1)]) for i in range(count)]
    return value_of(miso[:8]), words


def decode_write(mosi):
    """Address and complete words of a WRITE frame. A partial last word is dropped."""
    if value_of(mosi[:8]) != WRITE:
        raise ValueError("not a WRITE frame")
    address = value_of(mosi[8:24])
    body = mosi[24:]
    words = [value_of(body[32 * i:32 * (i + 1)]) for i in range(len(body) // 32)]
    return address, words
