# Taken and fall-through forms of every branch, JAL and JALR with their links.
# Each case adds 1 to x10 and a wrong path adds 0x100.
# expect x10 = 14
# expect x11 = 0x10
# expect x12 = 0x10
# expect x13 = 0x8
# expect code = 1
    .text
    .globl _start
_start:
    li    x1, 5
    li    x2, -3
    li    x10, 0
    beq   x1, x1, 1f
    addi  x10, x10, 0x100
1:  addi  x10, x10, 1
    beq   x1, x2, 2f
    addi  x10, x10, 1
2:  bne   x1, x2, 3f
    addi  x10, x10, 0x100
3:  addi  x10, x10, 1
    bne   x1, x1, 4f
    addi  x10, x10, 1
4:  blt   x2, x1, 5f
    addi  x10, x10, 0x100
5:  addi  x10, x10, 1
    blt   x1, x2, 6f
    addi  x10, x10, 1
6:  bge   x1, x2, 7f
    addi  x10, x10, 0x100
7:  addi  x10, x10, 1
    bge   x2, x1, 8f
    addi  x10, x10, 1
8:  bltu  x1, x2, 9f
    addi  x10, x10, 0x100
9:  addi  x10, x10, 1
    bltu  x2, x1, 10f
    addi  x10, x10, 1
10: bgeu  x2, x1, 11f
    addi  x10, x10, 0x100
11: addi  x10, x10, 1
    bgeu  x1, x2, 12f
    addi  x10, x10, 1
12: jal   x5, 13f
    addi  x10, x10, 0x100
13: addi  x10, x10, 1
    la    x6, 14f
    jalr  x7, 0(x6)
    addi  x10, x10, 0x100
14: addi  x10, x10, 1
    # links relative to their own instruction
    la    x8, 12b
    sub   x11, x5, x8
    addi  x11, x11, 12
    la    x8, 13b
    sub   x12, x7, x8
    # a taken branch right after a jump lands where it should
    li    x13, 0
    j     15f
15: beqz  x13, 16f
    addi  x13, x13, 0x100
16: addi  x13, x13, 8
    li    x31, 0x20000F00
    li    x30, 1
    sw    x30, 0(x31)
hang:
    j     hang
