# WFI with a divide outstanding and MIE clear, then WFI with MIE set.
# expect x5 = 0x40400000
# expect x8 = 0x40400000
# expect x9 = 0x800
# expect x10 = 1
# expect x11 = after
# expect x12 = 1
# expect sleep >= 150
# expect code = 1
    .text
    .globl _start
_start:
    li     x6, 0x40C00000
    li     x7, 0x40000000
    li     x3, 0x20000F00
    li     x2, 0x800
    csrw   mie, x2
    li     x4, 150
    sw     x4, 8(x3)
    fdiv.s x5, x6, x7
    wfi
    mv     x8, x5
    csrr   x9, mip
    sw     x0, 4(x3)

    la     x1, handler
    csrw   mtvec, x1
    li     x4, 100
    sw     x4, 8(x3)
    csrsi  mstatus, 8
    li     x10, 0
    wfi
after:
    addi   x10, x10, 1
    li     x31, 0x20000F00
    li     x30, 1
    sw     x30, 0(x31)
hang:
    j      hang

handler:
    csrr   x11, mepc
    sw     x0, 4(x3)
    li     x12, 1
    mret
