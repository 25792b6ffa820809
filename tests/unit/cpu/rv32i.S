# Every RV32I computational and load/store instruction once, with fixed operands.
# expect x1 = 0x12345000
# expect x2 = 0x4
# expect x3 = 0xFFFFFFFB
# expect x4 = 1
# expect x5 = 0
# expect x6 = 0xFFFFFF04
# expect x7 = 0x555
# expect x8 = 0xF0
# expect x9 = 0x5550
# expect x10 = 0xF
# expect x11 = 0xFFFFFFFD
# expect x12 = 0x12345555
# expect x13 = 0xEDCBB555
# expect x14 = 0x2AA8000
# expect x15 = 1
# expect x16 = 0
# expect x17 = 0xEDCBAFFB
# expect x18 = 0x1FFFF
# expect x19 = 0xFFFFFFFF
# expect x20 = 0x12345555
# expect x21 = 0x12345000
# expect x22 = 0x10000100
# expect x23 = 0x80F1E2D3
# expect x24 = 0x80F1E2D3
# expect x25 = 0xFFFF80F1
# expect x26 = 0x000080F1
# expect x27 = 0xFFFFFFE2
# expect x28 = 0x80
# expect x29 = 0xD300E2D3
# expect mem 0x10000100 = 0x80F1E2D3
# expect mem 0x10000104 = 0xD300E2D3
# expect mem 0x10000108 = 0
# expect code = 1
    .text
    .globl _start
_start:
    lui   x1, 0x12345
    auipc x2, 0
    addi  x3, x0, -5
    slti  x4, x3, -4
    sltiu x5, x3, 5
    xori  x6, x3, 0xFF
    ori   x7, x0, 0x555
    andi  x8, x3, 0x0F0
    slli  x9, x7, 4
    srli  x10, x3, 28
    srai  x11, x3, 1
    add   x12, x1, x7
    sub   x13, x7, x1
    sll   x14, x7, x10
    slt   x15, x3, x7
    sltu  x16, x3, x7
    xor   x17, x1, x3
    srl   x18, x3, x10
    sra   x19, x3, x10
    or    x20, x1, x7
    and   x21, x1, x3
    fence
    li    x22, 0x10000100
    li    x23, 0x80F1E2D3
    sw    x23, 0(x22)
    sh    x23, 4(x22)
    sb    x23, 7(x22)
    lw    x24, 0(x22)
    lh    x25, 2(x22)
    lhu   x26, 2(x22)
    lb    x27, 1(x22)
    lbu   x28, 3(x22)
    lw    x29, 4(x22)
    # outside every region: stores vanish, loads return 0
    li    x30, 0x30000000
    sw    x23, 0(x30)
    lw    x31, 0(x30)
    bnez  x31, hang
    li    x31, 0x20000F00
    li    x30, 1
    sw    x30, 0(x31)
hang:
    j     hang
