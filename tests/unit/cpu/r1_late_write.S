# A younger main-port write to the rd of a divide in flight, and two trig operations to one rd.
# expect x10 = 0
# expect x8 = 0
# expect x6 = 0x3F800000
# expect x9 = 0x3F800000
# expect x5 = 0x3F800000
# expect x18 = 0x40400000
# expect code = 1
    .text
    .globl _start
_start:
    li     x11, 0x40C00000
    li     x12, 0x40000000
    fdiv.s x10, x11, x12
    mv     x10, zero
    li     x7, 30
1:  addi   x7, x7, -1
    bnez   x7, 1b
    mv     x8, x10

    li     x13, 0x3F800000
    li     x14, 0
    .insn  r 0x0B, 0, 0, x5, x13, x0
    .insn  r 0x0B, 1, 0, x5, x14, x0
    mv     x6, x5
    li     x7, 30
2:  addi   x7, x7, -1
    bnez   x7, 2b
    mv     x9, x5

    # a trig result landing on the rd of a younger divide
    .insn  r 0x0B, 0, 0, x18, x13, x0
    fdiv.s x18, x11, x12
    li     x31, 0x20000F00
    li     x7, 30
3:  addi   x7, x7, -1
    bnez   x7, 3b
    li     x30, 1
    sw     x30, 0(x31)
hang:
    j      hang
