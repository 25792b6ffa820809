# Back-to-back FDIV.S and FSQRT.S, and a divide reading the previous quotient.
# expect x5 = 0x40400000
# expect x6 = 0x40800000
# expect x7 = 0x40800000
# expect x28 = 0x3FC00000
# expect x29 = 0x41000000
# expect code = 1
    .text
    .globl _start
_start:
    li      x10, 0x40C00000
    li      x11, 0x41000000
    li      x9, 0x40000000
    li      x12, 0x41800000
    fdiv.s  x5, x10, x9
    fdiv.s  x6, x11, x9
    fsqrt.s x7, x12
    fdiv.s  x28, x5, x9
    fadd.s  x29, x6, x7
    li      x31, 0x20000F00
    li      x30, 1
    sw      x30, 0(x31)
hang:
    j       hang
