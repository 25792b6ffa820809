# Straight-line ALU code, a loop and the end-of-test store.
# expect x1 = 5
# expect x2 = 7
# expect x3 = 12
# expect x4 = 10
# expect code = 1
    .text
    .globl _start
_start:
    li    x1, 5
    li    x2, 7
    add   x3, x1, x2
    li    x4, 0
    li    x5, 10
loop:
    addi  x4, x4, 1
    bne   x4, x5, loop
    li    x30, 0x20000F00
    li    x31, 1
    sw    x31, 0(x30)
hang:
    j     hang
