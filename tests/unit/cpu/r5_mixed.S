# FMA, load and ALU results of different latencies in flight together, in order on the main port.
# expect x5 = 0x40800000
# expect x6 = 77
# expect x7 = 9
# expect x8 = 86
# expect x9 = 0x41000000
# expect x10 = 5
# expect x11 = 5
# expect x12 = 78
# expect x13 = 0x40800000
# expect x14 = 0x40800004
# expect code = 1
    .text
    .globl _start
_start:
    li      x20, 0x40000000
    li      x1, 0x10000400
    li      x2, 77
    sw      x2, 0(x1)
    fmul.s  x5, x20, x20
    nop
    lw      x6, 0(x1)
    addi    x7, x0, 9
    add     x8, x6, x7
    fadd.s  x9, x5, x5
    fmul.s  x10, x20, x20
    lw      x10, 0(x1)
    addi    x10, x0, 5
    mv      x11, x10
    fmul.s  x12, x20, x20
    nop
    lw      x12, 0(x1)
    addi    x12, x12, 1
    fmul.s  x13, x20, x20
    lw      x14, 0(x1)
    addi    x14, x13, 4
    li      x31, 0x20000F00
    li      x30, 1
    sw      x30, 0(x31)
hang:
    j       hang
