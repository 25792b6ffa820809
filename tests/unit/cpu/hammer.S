# Loads and stores streaming into bank 1 while the host reads and writes the same bank.
# run hammer=1
# expect x5 = 4032
# expect x8 = 0xC0
# expect x11 = 0x1080
# expect code = 1
    .text
    .globl _start
_start:
    li     x1, 0x10000004
    li     x2, 0
    li     x3, 64
1:  slli   x4, x2, 4
    add    x4, x4, x1
    sw     x2, 0(x4)
    addi   x2, x2, 1
    bne    x2, x3, 1b
    li     x2, 0
    li     x5, 0
2:  slli   x4, x2, 4
    add    x4, x4, x1
    lw     x6, 0(x4)
    add    x5, x5, x6
    lw     x7, 0(x4)
    add    x5, x5, x7
    addi   x2, x2, 1
    bne    x2, x3, 2b
    li     x8, 0
    li     x2, 0
3:  lw     x6, 0(x1)
    lw     x7, 16(x1)
    lw     x9, 32(x1)
    add    x8, x8, x6
    add    x8, x8, x7
    add    x8, x8, x9
    addi   x2, x2, 1
    bne    x2, x3, 3b
    # twelve loads in a row keep the host off bank 1 until the arbiter holds
    li     x11, 0
    li     x2, 0
4:  lw     x12, 0(x1)
    lw     x13, 16(x1)
    lw     x14, 32(x1)
    lw     x15, 48(x1)
    lw     x16, 64(x1)
    lw     x17, 80(x1)
    lw     x18, 96(x1)
    lw     x19, 112(x1)
    lw     x20, 128(x1)
    lw     x21, 144(x1)
    lw     x22, 160(x1)
    lw     x23, 176(x1)
    add    x11, x11, x12
    add    x11, x11, x13
    add    x11, x11, x14
    add    x11, x11, x15
    add    x11, x11, x16
    add    x11, x11, x17
    add    x11, x11, x18
    add    x11, x11, x19
    add    x11, x11, x20
    add    x11, x11, x21
    add    x11, x11, x22
    add    x11, x11, x23
    addi   x2, x2, 1
    bne    x2, x3, 4b
    li     x31, 0x20000F00
    li     x30, 1
    sw     x30, 0(x31)
hang:
    j      hang
