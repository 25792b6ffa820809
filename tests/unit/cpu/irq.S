# External interrupt entry during a loop, and during trig and divide operations in flight.
# expect x5 = 200
# expect x7 = 2
# expect x8 = 0x8000000B
# expect x10 = 0x1880
# expect x11 = 1
# expect x12 = 0x1888
# expect x20 = 0x40400000
# expect x23 = 0x3F800000
# expect x25 = 0x40400000
# expect x26 = 0x3F800000
# expect x27 = 0x41
# expect code = 1
    .text
    .globl _start
_start:
    la     x1, handler
    csrw   mtvec, x1
    li     x2, 0x800
    csrw   mie, x2
    csrsi  mstatus, 8
    li     x3, 0x20000F00
    li     x7, 0
    li     x4, 30
    sw     x4, 8(x3)
    li     x5, 0
    li     x6, 200
loop:
    addi   x5, x5, 1
    bne    x5, x6, loop
    la     x1, loop
    sub    x11, x9, x1
    sltiu  x11, x11, 8
    csrr   x12, mstatus

    # the handler reads the results of operations still in flight at entry
    li     x21, 0x40C00000
    li     x22, 0x40000000
    li     x24, 0
    li     x27, 0x40
    li     x4, 2
    sw     x4, 8(x3)
    fdiv.s x20, x21, x22
    .insn  r 0x0B, 1, 0, x23, x24, x0
    addi   x27, x27, 1
    nop
    nop
    nop
    nop
    nop
    li     x31, 0x20000F00
    li     x30, 1
    sw     x30, 0(x31)
hang:
    j      hang

handler:
    csrr   x8, mcause
    csrr   x9, mepc
    sw     x0, 4(x3)
    csrr   x10, mstatus
    mv     x25, x20
    mv     x26, x23
    addi   x7, x7, 1
    mret
