# Forwarding at distances 1 to 4 from ALU, load and FMA producers into every operand kind.
# expect x6 = 11
# expect x7 = 21
# expect x8 = 31
# expect x9 = 41
# expect x11 = 0x101
# expect x13 = 0x202
# expect x15 = 0x303
# expect x17 = 0x404
# expect x20 = 0x505
# expect x21 = 0x111
# expect mem 0x10000208 = 0x101
# expect mem 0x1000020C = 55
# expect x23 = 0x40800000
# expect x24 = 0x41000000
# expect x25 = 0x41400000
# expect x26 = 0x41800000
# expect x27 = 0x40000001
# expect x28 = 0x41A00000
# expect x29 = 3
# expect x3 = 0x77
# expect code = 1
    .text
    .globl _start
_start:
    # ALU to ALU
    addi  x5, x0, 10
    addi  x6, x5, 1
    add   x7, x5, x6
    add   x8, x5, x7
    add   x9, x5, x8

    # load to ALU at distances 1 to 4
    li    x1, 0x10000200
    li    x2, 0x101
    sw    x2, 0(x1)
    li    x2, 0x202
    sw    x2, 4(x1)
    lw    x10, 0(x1)
    addi  x11, x10, 0
    lw    x12, 4(x1)
    nop
    addi  x13, x12, 0
    lw    x14, 4(x1)
    nop
    nop
    addi  x15, x14, 0x101
    lw    x16, 4(x1)
    nop
    nop
    nop
    add   x17, x16, x16

    # load to store data, load to load address, ALU to store data and address
    lw    x18, 0(x1)
    sw    x18, 8(x1)
    addi  x19, x1, 16
    sw    x19, 16(x1)
    lw    x19, 16(x1)
    li    x2, 0x505
    sw    x2, 0(x19)
    lw    x20, 0(x19)
    addi  x4, x1, 12
    li    x2, 55
    sw    x2, 0(x4)

    # ALU and load into a branch and a jump register
    lw    x21, 0(x1)
    beq   x21, x10, 1f
    j     hang
1:  addi  x21, x21, 0x10
    la    x22, 2f
    jalr  x0, 0(x22)
    j     hang
2:
    # FMA to FMA at distances 1 to 4, and FMA into the ALU and rs3
    li    x2, 0x40000000
    fadd.s x23, x2, x2
    fadd.s x24, x23, x23
    nop
    fadd.s x25, x24, x23
    nop
    nop
    fadd.s x26, x25, x23
    li    x3, 1
    add   x27, x2, x3
    fmadd.s x28, x23, x23, x23
    fcvt.w.s x29, x3
    nop
    nop
    nop
    addi  x29, x0, 3

    # an ALU result one ahead of the main-port write of the same register
    li    x3, 0x66
    addi  x3, x3, 0x11
    li    x31, 0x20000F00
    li    x30, 1
    sw    x30, 0(x31)
hang:
    j     hang
