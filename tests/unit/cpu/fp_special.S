# ADDI into FDIV.S on the same register with special operands, and dynamic rounding after a frm write.
# expect x10 = 0x7FC00000
# expect x11 = 0
# expect x12 = 0x7FC00000
# expect x13 = 0
# expect x14 = 0x3F800000
# expect x15 = 0x3F800001
# expect x16 = 0x3F800001
# expect x17 = 0x3F800000
# expect x18 = 0x3EAAAAAB
# expect x19 = 0x3EAAAAAA
# expect x20 = 0x10
# expect code = 1
    .text
    .globl _start
_start:
    csrwi   fflags, 0
    li      x6, 0
    addi    x5, x0, 0
    fdiv.s  x5, x5, x6
    mv      x10, x5
    csrr x20, fflags
    li      x6, 0x40000000
    addi    x5, x0, 1
    fdiv.s  x5, x5, x6
    mv      x11, x5
    addi    x5, x0, -1
    fdiv.s  x5, x5, x6
    mv      x12, x5
    li      x6, 0x7F800000
    addi    x5, x0, 3
    fdiv.s  x5, x5, x6
    mv      x13, x5

    li      x1, 0x3F800000
    li      x2, 0x33C00000
    li      x3, 0x30800000
    li      x4, 0x40400000
    csrwi   frm, 1
    fadd.s  x14, x1, x2
    fadd.s  x15, x1, x2, rne
    csrwi   frm, 3
    fadd.s  x16, x1, x3
    fadd.s  x17, x1, x3, rne
    fdiv.s  x18, x1, x4
    csrwi   frm, 1
    fdiv.s  x19, x1, x4
    csrwi   frm, 0
    li      x31, 0x20000F00
    li      x30, 1
    sw      x30, 0(x31)
hang:
    j       hang
