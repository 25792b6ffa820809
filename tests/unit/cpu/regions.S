# Region decode at its edges, with carries into the region field from both directions.
# expect mem 0x10000000 = 0x11
# expect mem 0x10000FFC = 0x22
# expect x5 = 0x11
# expect x6 = 0x22
# expect x7 = 0
# expect x8 = 0
# expect periph 0x0 = 0x33
# expect x9 = 0x33
# expect code = 1
    .text
    .globl _start
_start:
    li     x1, 0x0FFFFFFC
    li     x2, 0x11
    sw     x2, 4(x1)
    li     x1, 0x10001004
    li     x2, 0x22
    sw     x2, -8(x1)
    # one word past the end must not alias onto word 0
    li     x1, 0x10000FFC
    li     x2, 0x99
    sw     x2, 4(x1)
    li     x1, 0x10000000
    lw     x5, 0(x1)
    li     x1, 0x10001000
    lw     x6, -4(x1)
    li     x1, 0x10000FFC
    lw     x7, 4(x1)
    li     x1, 0x1FFFFFF0
    lw     x8, 0x10(x1)
    li     x2, 0x33
    sw     x2, 0x10(x1)
    li     x1, 0x20000800
    lw     x9, -0x800(x1)
    li     x31, 0x20000F00
    li     x30, 1
    sw     x30, 0(x31)
hang:
    j      hang
