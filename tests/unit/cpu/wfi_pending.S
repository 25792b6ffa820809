# An interrupt already pending when WFI decodes: no sleep, and WFI completes as a no-op.
# expect x10 = 2
# expect sleep <= 0
# expect code = 1
    .text
    .globl _start
_start:
    li     x3, 0x20000F00
    li     x4, 1
    sw     x4, 4(x3)
    li     x2, 0x800
    csrw   mie, x2
    li     x10, 0
    wfi
    addi   x10, x10, 1
    li     x4, 0
    sw     x4, 4(x3)
    li     x4, 1
    sw     x4, 4(x3)
    wfi
    addi   x10, x10, 1
    li     x31, 0x20000F00
    li     x30, 1
    sw     x30, 0(x31)
hang:
    j      hang
