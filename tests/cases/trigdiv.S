.include "wigeon.inc"

.set sig_offset, 0
.macro put reg
    sw \reg, sig_offset(s11)
    .set sig_offset, sig_offset + 4
.endm

.text
    setup
    la s11, results

# TRIG TABLE
    la s2, trig_inputs
    lw s3, trig_count
1:  lw a0, 0(s2)
    csrw fflags, zero
    fsin t0, a0
    fcos t1, a0
    fatan t2, a0
    csrrw t3, fflags, zero
    sw t0, 0(s11)
    sw t1, 4(s11)
    sw t2, 8(s11)
    sw t3, 12(s11)
    addi s11, s11, 16
    addi s2, s2, 4
    addi s3, s3, -1
    bnez s3, 1b

# DIVIDE AND SQUARE ROOT TABLE
    la s2, divide_inputs
    lw s3, divide_count
1:  lw a0, 0(s2)
    lw a1, 4(s2)
    fdiv.s t0, a0, a1
    csrrw t2, fflags, zero
    fsqrt.s t1, a0
    csrrw t3, fflags, zero
    slli t3, t3, 8
    or t2, t2, t3
    sw t0, 0(s11)
    sw t1, 4(s11)
    sw t2, 8(s11)
    addi s11, s11, 12
    addi s2, s2, 8
    addi s3, s3, -1
    bnez s3, 1b

# BACK TO BACK DIVIDER OPERATIONS
    la s2, constants
    lw a0, 0(s2)
    lw a1, 4(s2)
    lw a2, 8(s2)
    lw a3, 12(s2)
    fdiv.s t0, a0, a3
    fdiv.s t1, a1, a3
    fsqrt.s t2, a2
    fdiv.s t3, t0, t1
    fsqrt.s t4, t3
    sw t0, 0(s11)
    sw t1, 4(s11)
    sw t2, 8(s11)
    sw t3, 12(s11)
    sw t4, 16(s11)

# YOUNGER WRITE TO THE DESTINATION OF A LATE RESULT
    fdiv.s a4, a1, a2
    mv a4, zero
    sw a4, 20(s11)
    fdiv.s a5, a1, a2
    addi a5, zero, 7
    add a6, a5, a5
    sw a6, 24(s11)
    fsin t0, a0
    fcos t0, a1
    sw t0, 28(s11)
    fsin t1, a0
    fcos t1, a1
    add t2, t1, zero
    sw t2, 32(s11)
    fatan t3, a2
    li t3, 5
    sw t3, 36(s11)
    fsqrt.s t4, a1
    fsin t4, a2
    sw t4, 40(s11)
    fcos t5, a1
    fdiv.s t5, a1, a0
    sw t5, 44(s11)
    addi s11, s11, 48

# SPECIAL DIVIDE OPERANDS FORWARDED FROM AN ALU RESULT
    csrw fflags, zero
    addi t5, zero, 0
    fdiv.s t5, t5, zero
    csrrw t0, fflags, zero
    sw t5, 0(s11)
    sw t0, 4(s11)
    addi t5, zero, 1
    fdiv.s t5, t5, a3
    csrrw t0, fflags, zero
    sw t5, 8(s11)
    sw t0, 12(s11)
    addi t5, zero, -1
    fdiv.s t5, t5, a0
    csrrw t0, fflags, zero
    sw t5, 16(s11)
    sw t0, 20(s11)
    lui t5, 0x7F800
    fdiv.s t5, t5, t5
    csrrw t0, fflags, zero
    sw t5, 24(s11)
    sw t0, 28(s11)
    addi t5, zero, 0
    fsqrt.s t5, t5
    csrrw t0, fflags, zero
    sw t5, 32(s11)
    sw t0, 36(s11)
    addi s11, s11, 40

# TRIG RESULTS DUE WITH A DIVIDE RESULT
    fdiv.s s2, a1, a2
    fsin t0, a0
    fcos t1, a1
    fatan t2, a2
    fsin t3, a1
    fcos t4, a2
    fatan t5, a0
    fsin t6, a2
    fcos a3, a0
    fatan a4, a1
    fsin a5, a0
    fcos a6, a1
    fatan a7, a2
    fsin s3, a1
    fcos s4, a2
    fatan s5, a0
    fsin s6, a2
    fcos s7, a0
    fatan s8, a1
    fsin s9, a0
    fcos s10, a1
    sw s2, 0(s11)
    sw t0, 4(s11)
    sw t1, 8(s11)
    sw t2, 12(s11)
    sw t3, 16(s11)
    sw t4, 20(s11)
    sw t5, 24(s11)
    sw t6, 28(s11)
    sw a3, 32(s11)
    sw a4, 36(s11)
    sw a5, 40(s11)
    sw a6, 44(s11)
    sw a7, 48(s11)
    sw s3, 52(s11)
    sw s4, 56(s11)
    sw s5, 60(s11)
    sw s6, 64(s11)
    sw s7, 68(s11)
    sw s8, 72(s11)
    sw s9, 76(s11)
    sw s10, 80(s11)
    csrr t0, fflags
    sw t0, 84(s11)
    addi s11, s11, 88

# FLAGS RIGHT AFTER A TRIG OPERATION
    lw a4, 16(s2)
    lw a5, 20(s2)
    csrw fflags, zero
    fsin t0, a4
    csrrw t1, fflags, zero
    fcos t2, a5
    csrwi fflags, 0
    csrr t3, fflags
    fatan t4, a5
    csrr t5, fflags
    put t0
    put t1
    put t2
    put t3
    put t4
    put t5

# PSEUDO-RANDOM SEQUENCE WITH TRIG AND DIVIDE
.include "trigdiv_random.S"

    finish

.data
constants:
    .float 1.0, 3.0, 2.0, 0.7
    .word 0x7F800001, 0x7F800000                # signalling NaN, infinity
trig_count:
    .word (trig_end - trig_inputs) / 4
trig_inputs:
    .word 0x00000000, 0x80000000                # zeros
    .word 0x3F800000, 0xBF800000                # 1.0 and -1.0
    .word 0x3F7FFFFF, 0x3F800001                # an ulp either side of 1.0
    .word 0xBF7FFFFF, 0xBF800001
    .word 0x7F800000, 0xFF800000                # infinities
    .word 0x7FC00000, 0x7F800001, 0xFFC00001    # NaNs
    .word 0x00000001, 0x807FFFFF, 0x00800000    # subnormals and the smallest normal
    .word 0x3F000000, 0xBE800000, 0x3F7FFF00    # 0.5, -0.25, near 1
    .word 0x3F490FDB, 0x3FC90FDB, 0x40490FDB    # pi/4, pi/2, pi
    .word 0x40C90FDB, 0xC096CBE4, 0x3A83126F    # 2 pi, -3 pi/2, 0.001
    .word 0x42C80000, 0xC47A2000, 0x49742400    # 100, -1000.5, 1e6
    .word 0x4B7FFFFF, 0x4F000000, 0x7F7FFFFF    # large arguments
    .word 0x1E3CE508, 0x3E4CCCCD, 0xBF3504F3    # 1e-20, 0.2, -0.7071
trig_end:
divide_count:
    .word (divide_end - divide_inputs) / 8
divide_inputs:
    .word 0x3F800000, 0x40400000                # 1 / 3
    .word 0x40000000, 0x00000000                # divide by zero
    .word 0x00000000, 0x80000000                # 0 / -0
    .word 0x7F800000, 0x7F800000                # inf / inf
    .word 0x3F800000, 0xFF800000                # 1 / -inf
    .word 0x7F7FFFFF, 0x00000001                # overflow
    .word 0x00000001, 0x7F7FFFFF                # underflow to zero
    .word 0x00800000, 0x40000000                # exact subnormal result
    .word 0x00000003, 0x00000002                # subnormal / subnormal
    .word 0x80000000, 0x40A00000                # -0 / 5, sqrt of -0
    .word 0x7F800001, 0x3F800000                # signalling NaN
    .word 0x3F800000, 0x7FC00000                # quiet NaN
    .word 0x3FC00000, 0x3F400000                # 1.5 / 0.75 exact
    .word 0xC0800000, 0x3F800000                # sqrt of -4
    .word 0x40800000, 0x3F7FFFFF                # 4 and one less an ulp
    .word 0x00FFFFFF, 0x3F800001
    .word 0x4A3B5F1C, 0xC1F0A3D7                # random
    .word 0x3E8F5C29, 0x42C91EB8
    .word 0x5D5E0B6B, 0x21B1C4E8
    .word 0x0041A2B3, 0x3B03126F
divide_end:
mixed_seed:
.include "trigdiv_random_data.S"

.bss
results:
    .space 4 * (4 * 36 + 3 * 20 + 12 + 10 + 22 + 6 + 16)
mixed_scratch:
    .space 4 * 16
