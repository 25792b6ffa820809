.include "wigeon.inc"

.ifndef AXES
.equ AXES, 4
.endif
.ifndef FULL_PASSES
.equ FULL_PASSES, 8
.endif

# PARAMETER BLOCK OFFSETS
.equ P_PERIODS,     0
.equ P_AXES,        4
.equ P_POLE_SHIFT,  8
.equ P_CPR_MASK,    12
.equ P_ISCALE,      16
.equ P_VSCALE,      20
.equ P_ASCALE,      24
.equ P_INV_SQRT3,   28
.equ P_TWO_INV_SQRT3, 32
.equ P_SQRT3_HALF,  36
.equ P_HALF,        40
.equ P_KP,          44
.equ P_KI,          48
.equ P_INT_LIMIT,   52
.equ P_V_LIMIT,     56
.equ P_I_LIMIT,     60
.equ P_ANGLE_LIMIT, 64
.equ P_VDC_MIN,     68
.equ P_PERIOD_F,    72
.equ P_ONE,         76
.equ P_HALF_PERIOD, 80
.equ P_FULL_PASSES, 84

# AXIS STATE OFFSETS
.equ A_ID_REF,      0
.equ A_IQ_REF,      4
.equ A_INT_D,       8
.equ A_INT_Q,       12
.equ AXIS_BYTES,    16

.text
    setup
    la s5, params
    la s6, ring
    lw s3, P_PERIODS(s5)
    li s2, 0

# CONFIGURE MOTOR I/O
    la t0, adc_words
    li t1, DATA_BASE
    sub t0, t0, t1
    srli t0, t0, 2
    sw t0, ADC_DEST(s0)
    lw t0, P_AXES(s5)
    li t1, 1
    sll t1, t1, t0
    addi t1, t1, -1
    sw t1, PWM_CTRL(s0)
    li t0, 1
    sw t0, DRV_CTRL(s0)
    li t0, IRQ_ADC
    sw t0, IRQ_ENABLE(s0)
    li t0, MEIE
    csrw mie, t0
    csrci mstatus, 8
    li t0, 1
    sw t0, ADC_CTRL(s0)

# ONCE PER PWM PERIOD
period:
    wfi
    lw t0, IRQ_PENDING(s0)
    andi t0, t0, IRQ_ADC
    beqz t0, period
    jal s8, pass
    addi s2, s2, 1
    blt s2, s3, period

# FULL LOAD
    # The first pass starts on a fresh frame, so that the once-per-period
    # phase ends at a PWM wrap. The rest run back to back on whatever frame
    # the ADC last wrote.
    lw s3, P_FULL_PASSES(s5)
    beqz s3, done
wait_full:
    wfi
    lw t0, IRQ_PENDING(s0)
    andi t0, t0, IRQ_ADC
    beqz t0, wait_full
full:
    jal s8, pass
    addi s3, s3, -1
    bnez s3, full
done:
    finish

# ONE PASS OVER THE AXES
pass:
    li t0, 1
    sw t0, HOST_IRQ(s0)

# DC LINK
    la a1, adc_words
    lhu t0, 16(a1)
    lw t1, P_VSCALE(s5)
    lw t2, P_PERIOD_F(s5)
    lw t3, P_VDC_MIN(s5)
    fcvt.s.w t0, t0
    lw s9, P_HALF_PERIOD(s5)
    lw s4, P_AXES(s5)
    la a2, axes
    li a3, 0x20000000 + DUTY0_U
    li a4, 0x20000000 + QEI_POS0
    fmul.s t0, t0, t1
    lw s10, P_POLE_SHIFT(s5)
    lw s11, P_CPR_MASK(s5)
    fdiv.s s7, t2, t0
    flt.s t3, t0, t3
    add s1, s1, t3

# AXIS LOOP
axis:
    lw t0, 0(a1)
    lw t1, 0(a4)
    lw t5, P_ASCALE(s5)
    lw t4, P_ISCALE(s5)
    slli t2, t0, 16
    srai t3, t0, 16
    srai t2, t2, 16
    sll t1, t1, s10
    and t1, t1, s11
    fcvt.s.w t3, t3
    fcvt.s.w t2, t2
    fcvt.s.w t1, t1
    lw t6, P_INV_SQRT3(s5)
    lw a0, P_TWO_INV_SQRT3(s5)
    fmul.s t3, t3, t4
    fmul.s t2, t2, t4
    fmul.s t1, t1, t5
    lw a5, A_ID_REF(a2)
    lw a6, A_IQ_REF(a2)
    fmul.s t6, t2, t6
    lw a7, A_INT_D(a2)
    lw ra, A_INT_Q(a2)
    lw tp, P_KI(s5)
    fsin t4, t1
    fcos t5, t1

    # Clarke and Park
    fmadd.s t6, t3, a0, t6
    lw gp, P_INT_LIMIT(s5)
    lw a0, P_KP(s5)
    fmul.s t0, t2, t4
    fmul.s t3, t6, t4
    fmadd.s t3, t2, t5, t3
    fmsub.s t1, t6, t5, t0

    # PI controllers
    fsub.s a5, a5, t3
    fsub.s a6, a6, t1
    fmul.s t0, t1, t1
    fmadd.s a7, tp, a5, a7
    fmadd.s ra, tp, a6, ra
    fmadd.s t0, t3, t3, t0
    fsgnjn.s t2, gp, gp
    fmin.s a7, a7, gp
    fmin.s ra, ra, gp
    fsqrt.s t0, t0
    fmax.s a7, a7, t2
    fmax.s ra, ra, t2
    lw t2, P_V_LIMIT(s5)
    sw a7, A_INT_D(a2)
    sw ra, A_INT_Q(a2)
    fmadd.s a5, a0, a5, a7
    fmadd.s a6, a0, a6, ra
    fsgnjn.s gp, t2, t2
    lw tp, P_ONE(s5)
    fmin.s a5, a5, t2
    fmin.s a6, a6, t2
    fsgnjn.s a0, tp, tp
    fmax.s a5, a5, gp
    fmax.s a6, a6, gp

    # Load angle from the clipped ratio vd/vq
    fdiv.s a7, a5, a6

    # Inverse Park
    fmul.s t1, a6, t4
    fmul.s t3, a6, t5
    lw t2, P_SQRT3_HALF(s5)
    lw gp, P_HALF(s5)
    fmsub.s t1, a5, t5, t1
    fmadd.s t3, a5, t4, t3

    # Inverse Clarke
    fmul.s t6, t1, gp
    fnmadd.s ra, t3, t2, t6
    fmsub.s t2, t3, t2, t6

    # Space vector modulation by min and max injection
    fmax.s t4, t1, t2
    fmin.s t5, t1, t2
    fmax.s t4, t4, ra
    fmin.s t5, t5, ra
    fadd.s t4, t4, t5
    fnmsub.s t1, t4, gp, t1
    fnmsub.s t2, t4, gp, t2
    fnmsub.s t3, t4, gp, ra
    lw t5, P_PERIOD_F(s5)
    fmadd.s t1, t1, s7, s9
    fmadd.s t2, t2, s7, s9
    fmadd.s t3, t3, s7, s9

    # Current limit and load angle monitors
    lw t6, P_I_LIMIT(s5)
    lw a5, P_ANGLE_LIMIT(s5)
    flt.s t6, t6, t0
    add s1, s1, t6

    fmax.s t1, t1, x0
    fmax.s t2, t2, x0
    fmax.s t3, t3, x0
    fmin.s t1, t1, t5
    fmin.s t2, t2, t5
    fmin.s t3, t3, t5
    fcvt.w.s t1, t1, rne
    fcvt.w.s t2, t2, rne
    fcvt.w.s t3, t3, rne
    fmin.s a7, a7, tp
    fmax.s a7, a7, a0
    sw t1, 0(a3)
    sw t2, 4(a3)
    sw t3, 8(a3)
    sw t1, 0(s6)
    sw t2, 4(s6)
    sw t3, 8(s6)
    fatan a7, a7
    addi a1, a1, 4
    addi a2, a2, AXIS_BYTES
    addi a3, a3, 0x10
    addi a4, a4, 4
    addi s6, s6, 12
    addi s4, s4, -1
    fsgnjx.s a7, a7, a7
    flt.s a5, a5, a7
    add s1, s1, a5
    bnez s4, axis

# END OF PASS
    sw zero, HOST_IRQ(s0)
    li t0, IRQ_ADC
    sw t0, IRQ_PENDING(s0)
    lw t0, P_AXES(s5)
    li t1, 4
    sub t1, t1, t0
    slli t0, t1, 3
    slli t1, t1, 2
    add t0, t0, t1
    add s6, s6, t0
    la t0, ring_end
    bltu s6, t0, 1f
    la s6, ring
1:  jr s8

.data
params:
    .word 4                     # periods
    .word AXES                  # axes
    .word 2                     # log2 of pole pairs
    .word 4095                  # encoder counts per revolution, less one
    .float 0.0005               # amperes per ADC code
    .float 0.00125              # volts per ADC code
    .float 0.0015339808         # radians per count, 2 pi / 4096
    .float 0.57735026           # 1 / sqrt 3
    .float 1.1547005            # 2 / sqrt 3
    .float 0.8660254            # sqrt 3 / 2
    .float 0.5
    .float 0.8                  # kp, volts per ampere
    .float 0.05                 # ki per period
    .float 12.0                 # integrator limit, volts
    .float 20.0                 # output limit, volts
    .float 12.0                 # current limit, amperes
    .float 1.2                  # load angle limit, radians
    .float 20.0                 # lowest DC link voltage
    .float 2874.0               # PWM_PERIOD
    .float 1.0
    .float 1437.0               # half of PWM_PERIOD
    .word FULL_PASSES           # back-to-back passes after the periods
axes:
    .float 0.0, 2.0, 0.0, 0.0
    .float 0.5, -1.5, 0.25, -0.25
    .float -0.5, 3.0, 0.0, 1.0
    .float 0.0, 0.0, -0.5, 0.0

.bss
adc_words:
    .space 20
ring:
    .space 12 * 4 * 8
ring_end:
