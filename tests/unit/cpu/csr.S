# CSR read, write, set and clear in register and immediate forms, read-only fields and counters.
# expect x2 = 0x12345678
# expect x3 = 0x12345678
# expect x5 = 0x12345678
# expect x6 = 0x123456F8
# expect x7 = 0x12345608
# expect x8 = 0x1F
# expect x9 = 0x1F
# expect x10 = 0x1C
# expect x11 = 0x1800
# expect x12 = 0x40000100
# expect x13 = 0xFFFFFFFC
# expect x14 = 0x120
# expect x15 = 0
# expect x16 = 0
# expect x17 = 0
# expect x18 = 0x800
# expect x19 = 5
# expect x20 = 7
# expect x21 = 0xE5
# expect x22 = 0x45
# expect x23 = 0x40
# expect x24 = 3
# expect x25 = 2
# expect x26 = 1
# expect x27 = 6
# expect x28 = 0
# expect x29 = 3
# expect x4 = 0
# expect code = 1
# holds off
    .text
    .globl _start
_start:
    li     x1, 0x12345678
    csrw   mscratch, x1
    csrr   x2, mscratch
    csrrs  x3, mscratch, x0
    li     x4, 0xF0
    csrrs  x5, mscratch, x4
    csrrc  x6, mscratch, x4
    csrrwi x7, mscratch, 0x1F
    csrrsi x8, mscratch, 0
    csrrci x9, mscratch, 3
    csrr   x10, mscratch
    csrr   x11, mstatus
    csrr   x12, misa
    li     x13, -1
    csrw   mtvec, x13
    csrr   x13, mtvec
    li     x14, 0x123
    csrw   mepc, x14
    csrr   x14, mepc
    csrr   x15, mvendorid
    csrr   x16, mhartid
    csrr   x17, mip
    li     x18, -1
    csrw   mie, x18
    csrr   x18, mie
    csrw   mie, x0
    li     x19, 0xE5
    csrw   fcsr, x19
    csrr   x19, fflags
    csrr   x20, frm
    csrr   x21, fcsr
    csrwi  frm, 2
    csrr   x22, fcsr
    csrwi  fflags, 0
    csrr   x23, fcsr
    csrwi  frm, 0

    # counters
    csrr   x1, minstret
    nop
    nop
    csrr   x24, minstret
    sub    x24, x24, x1
    csrr   x1, mcycle
    nop
    csrr   x25, mcycle
    sub    x25, x25, x1
    csrr   x1, instret
    csrr   x26, minstret
    sub    x26, x26, x1
    li     x1, 5
    csrw   mcycleh, x1
    li     x1, -3
    csrw   mcycle, x1
    nop
    nop
    nop
    csrr   x27, cycleh
    csrr   x28, minstreth
    li     x1, 3
    csrw   mcause, x1
    csrr   x29, mcause
    csrw   mtval, x1
    csrr   x4, mtval

    li     x31, 0x20000F00
    li     x30, 1
    sw     x30, 0(x31)
hang:
    j      hang
