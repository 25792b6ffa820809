# Every synchronous trap cause, with mcause and mepc logged by the handler, and MRET.
# The trapping instructions must leave registers and memory alone.
# expect mem 0x10000300 = 11
# expect mem 0x10000304 = t_ecall
# expect mem 0x10000308 = 3
# expect mem 0x1000030C = t_ebreak
# expect mem 0x10000310 = 2
# expect mem 0x10000314 = t_zero
# expect mem 0x10000318 = 2
# expect mem 0x1000031C = t_flw
# expect mem 0x10000320 = 2
# expect mem 0x10000324 = t_cycle
# expect mem 0x10000328 = 2
# expect mem 0x1000032C = t_unknown
# expect mem 0x10000330 = 4
# expect mem 0x10000334 = t_lw
# expect mem 0x10000338 = 6
# expect mem 0x1000033C = t_sh
# expect mem 0x10000340 = 0
# expect mem 0x10000344 = t_jalr
# expect mem 0x10000348 = 2
# expect mem 0x1000034C = t_rm5
# expect mem 0x10000350 = 2
# expect mem 0x10000354 = t_dynamic
# expect mem 0x10000358 = 2
# expect mem 0x1000035C = t_fmv
# expect mem 0x10000360 = 2
# expect mem 0x10000364 = t_trig3
# expect mem 0x10000368 = 0
# expect mem 0x10000200 = 0x11223344
# expect x5 = 0x55
# expect x6 = 0x66
# expect x8 = 0x88
# expect x10 = 0xAA
# expect x11 = 0x1880
# expect x12 = 13
# expect x13 = 0x10000368
# expect code = 1
    .text
    .globl _start
_start:
    la     x1, handler
    csrw   mtvec, x1
    li     x29, 0x10000300
    li     x12, 0
    li     x22, 0x10000200
    li     x1, 0x11223344
    sw     x1, 0(x22)
    li     x5, 0x55
    li     x6, 0x66
    li     x8, 0x88
    li     x10, 0xAA
    li     x2, 0x3F800000
    li     x3, 0x3F800000
t_ecall:
    ecall
t_ebreak:
    ebreak
t_zero:
    .word  0
t_flw:
    .word  0x00012087
t_cycle:
    csrw   cycle, x1
t_unknown:
    csrr   x5, 0x7C0
t_lw:
    lw     x6, 1(x22)
t_sh:
    sh     x1, 1(x22)
    la     x9, t_jalr
t_jalr:
    jalr   x8, 2(x9)
t_rm5:
    .insn  r 0x53, 5, 0, x10, x2, x3
    csrwi  frm, 5
t_dynamic:
    fadd.s x10, x2, x3
    csrwi  frm, 0
t_fmv:
    .word  0xE0010053
t_trig3:
    .insn  r 0x0B, 3, 0, x10, x2, x0
    mv     x13, x29
    csrr   x11, mstatus
    li     x31, 0x20000F00
    li     x30, 1
    sw     x30, 0(x31)
hang:
    j      hang

handler:
    csrr   x28, mcause
    sw     x28, 0(x29)
    csrr   x28, mepc
    sw     x28, 4(x29)
    addi   x29, x29, 8
    addi   x28, x28, 4
    csrw   mepc, x28
    addi   x12, x12, 1
    mret
