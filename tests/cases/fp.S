.include "wigeon.inc"

# Every rounded operation runs under the five static modes and the dynamic
# one. frm is set from the row number, so it takes every valid value.
.macro rounded2 op
.irp mode, rne, rtz, rdn, rup, rmm, dyn
    \op t1, a0, a1, \mode
    ret
.endr
.endm

.macro rounded3 op
.irp mode, rne, rtz, rdn, rup, rmm, dyn
    \op t1, a0, a1, a2, \mode
    ret
.endr
.endm

.macro rounded1 op
.irp mode, rne, rtz, rdn, rup, rmm, dyn
    \op t1, a0, \mode
    ret
.endr
.endm

.text
    setup
    la s2, rows
    la s3, groups
    la s4, signature
    lw s5, row_count
    li s6, 0

# OPERAND SWEEP
row:
    lw a0, 0(s2)
    lw a1, 4(s2)
    lw a2, 8(s2)
    csrw frm, s6
    csrw fflags, zero
    la s7, stubs
    mv s8, s3
group:
    lbu s10, 0(s8)
    li s9, 0
stub:
    jalr ra, 0(s7)
    csrrw t2, fflags, zero
    slli t3, s9, 5
    add s9, s9, t3
    xor s9, s9, t1
    slli t3, s9, 5
    add s9, s9, t3
    xor s9, s9, t2
    addi s7, s7, 8
    addi s10, s10, -1
    bnez s10, stub
    sw s9, 0(s4)
    addi s4, s4, 4
    addi s8, s8, 1
    lbu t0, 0(s8)
    bnez t0, group

    addi s6, s6, 1
    li t0, 5
    bne s6, t0, 1f
    li s6, 0
1:  addi s2, s2, 12
    addi s5, s5, -1
    bnez s5, row

# FLAGS READ RIGHT AFTER EACH KIND OF OPERATION
    la s2, constants
    la s4, directed
    lw a0, 0(s2)
    lw a1, 4(s2)
    lw a2, 8(s2)
    lw a3, 12(s2)
    lw a4, 16(s2)
    lw a5, 20(s2)
    csrwi frm, 0

    fmadd.s t0, a0, a1, a2
    csrrw t1, fflags, zero
    fmul.s t2, a3, a3
    csrrw t3, fflags, zero
    fdiv.s t4, a0, zero
    csrrw t5, fflags, zero
    fsqrt.s t6, a4
    csrrs a6, fflags, zero
    csrrw a7, fflags, zero
    sw t0, 0(s4)
    sw t1, 4(s4)
    sw t2, 8(s4)
    sw t3, 12(s4)
    sw t4, 16(s4)
    sw t5, 20(s4)
    sw t6, 24(s4)
    sw a6, 28(s4)
    sw a7, 32(s4)

    fcvt.w.s t0, a3, rtz
    csrrw t1, fflags, zero
    feq.s t2, a5, a0
    csrrw t3, fflags, zero
    flt.s t4, a1, a5
    csrrw t5, fflags, zero
    fmin.s t6, a5, a0
    csrrw a6, fflags, zero
    fcvt.s.w a7, a3, rmm
    csrr s9, fcsr
    sw t0, 36(s4)
    sw t1, 40(s4)
    sw t2, 44(s4)
    sw t3, 48(s4)
    sw t4, 52(s4)
    sw t5, 56(s4)
    sw t6, 60(s4)
    sw a6, 64(s4)
    sw a7, 68(s4)
    sw s9, 72(s4)

# CLEARING FLAGS BEHIND A LATE RESULT
    csrw fflags, zero
    fmadd.s t0, a0, a1, a2
    csrw fflags, zero
    fdiv.s t1, a0, a1
    csrw fflags, zero
    addi t2, zero, 3
    addi t2, t2, 4
    csrr t3, fflags
    fsqrt.s t4, a1
    csrwi fflags, 0
    csrr t5, fflags
    sw t0, 76(s4)
    sw t1, 80(s4)
    sw t2, 84(s4)
    sw t3, 88(s4)
    sw t4, 92(s4)
    sw t5, 96(s4)

# NEW ROUNDING MODE ON THE NEXT OPERATION
    csrrwi t0, frm, 3
    fadd.s t1, a0, a2, dyn
    csrrwi t2, frm, 2
    fsub.s t3, zero, a1, dyn
    fmadd.s t4, a0, a1, a2, dyn
    li t0, 0x20
    csrw fcsr, t0
    fmul.s t5, a3, a3, dyn
    csrrwi t6, frm, 4
    fcvt.w.s a6, a0, dyn
    fdiv.s a7, a0, a1, dyn
    sw t0, 100(s4)
    sw t1, 104(s4)
    sw t2, 108(s4)
    sw t3, 112(s4)
    sw t4, 116(s4)
    sw t5, 120(s4)
    sw t6, 124(s4)
    sw a6, 128(s4)
    sw a7, 132(s4)
    csrwi fcsr, 0

# MIXED LATENCIES TO THE MAIN WRITE PORT
    fmul.s t0, a0, a1
    nop
    lw t1, 4(s2)
    addi t2, zero, 5
    add t3, t1, t2
    fmadd.s t4, a0, a1, a2
    nop
    lw t4, 12(s2)
    addi t4, zero, 9
    fmul.s t5, a0, a0
    lw t5, 16(s2)
    fadd.s t6, a1, a1
    add a6, t6, zero
    fmul.s a7, t6, a1
    fsgnjn.s a7, a7, a7
    sw t0, 136(s4)
    sw t1, 140(s4)
    sw t2, 144(s4)
    sw t3, 148(s4)
    sw t4, 152(s4)
    sw t5, 156(s4)
    sw t6, 160(s4)
    sw a6, 164(s4)
    sw a7, 168(s4)
    csrr t0, fflags
    sw t0, 172(s4)

    finish

# OPERATION STUBS
stubs:
    rounded2 fadd.s
    rounded2 fsub.s
    rounded2 fmul.s
    rounded2 fdiv.s
    rounded1 fsqrt.s
    rounded3 fmadd.s
    rounded3 fmsub.s
    rounded3 fnmsub.s
    rounded3 fnmadd.s
    rounded1 fcvt.w.s
    rounded1 fcvt.wu.s
    rounded1 fcvt.s.w
    rounded1 fcvt.s.wu
    fmin.s t1, a0, a1
    ret
    fmax.s t1, a0, a1
    ret
    feq.s t1, a0, a1
    ret
    flt.s t1, a0, a1
    ret
    fle.s t1, a0, a1
    ret
    fsgnj.s t1, a0, a1
    ret
    fsgnjn.s t1, a0, a1
    ret
    fsgnjx.s t1, a0, a1
    ret
    fclass.s t1, a0
    ret

.data
row_count:
    .word (rows_end - rows) / 12
constants:
    .float 1.0                  # a0
    .float 3.0                  # a1
    .word 0x33800000            # a2, 2^-24
    .float 1.0e30               # a3
    .float -4.0                 # a4
    .word 0x7F800001            # a5, signalling NaN
groups:
    .byte 12, 6, 6, 6, 12, 12, 12, 12, 9, 0
    .balign 4

# OPERAND ROWS (a, b, c)
rows:
    .word 0x00000000, 0x80000000, 0x00000000    # zeros of both signs
    .word 0x80000000, 0x80000000, 0x80000000
    .word 0x3F800000, 0x33800000, 0xBF800000    # 1 + half ulp, a tie
    .word 0x3F800001, 0x33800000, 0x33800000    # tie to odd
    .word 0x7F7FFFFF, 0x7F7FFFFF, 0xFF7FFFFF    # largest finite
    .word 0x7F7FFFFF, 0x3F800001, 0x73800000    # just over the top
    .word 0x7F000000, 0x40000000, 0xFF800000    # product exactly 2^128
    .word 0x00800000, 0x3F000000, 0x80000000    # smallest normal
    .word 0x3F7FFFFF, 0x00800000, 0x00000001    # tiny after rounding
    .word 0x00000001, 0x3F000000, 0x80000001    # smallest subnormal
    .word 0x007FFFFF, 0x00000001, 0x80800000    # largest subnormal
    .word 0x80000001, 0x00000001, 0x00000000    # exact cancellation
    .word 0x3F800000, 0xBF800000, 0x3F800000
    .word 0x3FC00000, 0x3FC00000, 0xC0100000    # fused result exactly zero
    .word 0xBFC00000, 0x3FC00000, 0x40100000
    .word 0x3FFFFFFF, 0x3FFFFFFF, 0xC0800000    # fused cancellation
    .word 0x7F800000, 0xFF800000, 0x7F800000    # infinities
    .word 0x7F800000, 0x00000000, 0x7FC00000    # inf times zero plus qNaN
    .word 0x7FC00000, 0x3F800000, 0x3F800000    # quiet NaN
    .word 0x7F800001, 0x3F800000, 0x7FC00000    # signalling NaN
    .word 0x3F800000, 0xFFA00000, 0x80000000
    .word 0x40400000, 0x00000000, 0x3F800000    # divide by zero
    .word 0xC0800000, 0x40000000, 0x3F800000    # negative square root
    .word 0x4F000000, 0x4EFFFFFF, 0xCF000000    # 2^31 and below
    .word 0xCF000000, 0xCF000001, 0x4F800000    # -2^31 and below
    .word 0x4F800000, 0x4F7FFFFF, 0xBF800000    # 2^32 and below
    .word 0xBF000000, 0x3F000000, 0xBF400000    # -0.5, 0.5, -0.75
    .word 0x40200000, 0xC0200000, 0x3F000000    # 2.5 ties
    .word 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF    # integer corners
    .word 0x01000001, 0x00FFFFFF, 0x4B800001    # 2^24 + 1 as an integer
    .word 0x3F800000, 0x40400000, 0x00000000    # 1 / 3
    .word 0x5F000000, 0x4F000000, 0xDF000000
.include "fp_random.S"
rows_end:

.bss
signature:
    .space 4 * 9 * 36
directed:
    .space 4 * 44
