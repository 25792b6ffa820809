.include "wigeon.inc"

# Results go to data words 64 to 106, one word per case, and the testbench
# checks them itself.
.text
    lui s0, 0x10000
    addi s0, s0, 256
    lui s3, 0x20000
    lui a1, 0x40C00                 # 6.0
    lui a2, 0x40400                 # 3.0
    lui a3, 0x40000                 # 2.0
    lui a4, 0x3F800                 # 1.0
    lui a5, 0x41100                 # 9.0
    lui a6, 0x40800                 # 4.0
    csrwi fcsr, 0

# YOUNGER ALU WRITE TO A DIVIDE DESTINATION
    fdiv.s a0, a1, a2
    li a0, 5
    sw a0, 0(s0)
    li t6, 12
1:  addi t6, t6, -1
    bnez t6, 1b
    sw a0, 4(s0)

# FSIN THEN FCOS TO ONE REGISTER
    li t1, 0
    fsin t0, t1
    fcos t0, t1
    mv t2, t0
    fcos t3, t1
    li t6, 8
1:  addi t6, t6, -1
    bnez t6, 1b
    sw t2, 8(s0)
    sw t3, 12(s0)

# DIVIDER BACK TO BACK
    fdiv.s t0, a4, a3
    fdiv.s t1, a2, a3
    fsqrt.s t2, a6
    fsqrt.s t3, a5
    fdiv.s t4, a1, a3
    sw t0, 16(s0)
    sw t1, 20(s0)
    sw t2, 24(s0)
    sw t3, 28(s0)
    sw t4, 32(s0)

# FFLAGS WITH OPERATIONS IN FLIGHT
    csrwi fflags, 0
    fdiv.s t0, a4, zero
    csrr t1, fflags
    sw t1, 36(s0)
    sw t0, 40(s0)
    lui t2, 0x30800                 # 2^-30
    fadd.s t3, a4, t2
    csrwi fflags, 0
    li t6, 4
1:  addi t6, t6, -1
    bnez t6, 1b
    csrr t4, fflags
    sw t4, 44(s0)
    fadd.s t3, a4, t2
    csrr t5, fflags
    sw t5, 48(s0)
    sw t3, 52(s0)
    csrwi frm, 3
    fadd.s t3, a4, t2
    csrwi frm, 0
    sw t3, 56(s0)

# MIXED LATENCIES TO ONE REGISTER
    fadd.s s5, a4, a3
    nop
    lw s5, 0(s0)
    li s5, 9
    sw s5, 60(s0)
    fadd.s s6, a4, a3
    add s7, s6, zero
    lw s8, 4(s0)
    add s9, s8, zero
    sw s7, 64(s0)
    sw s9, 68(s0)
    fmul.s s6, a1, a3
    nop
    nop
    nop
    add s7, s6, zero
    sw s7, 72(s0)
    fmadd.s s6, a1, a3, a4
    nop
    add s7, s6, zero
    sw s7, 76(s0)

# FATAN AT THE ENDS OF ITS RANGE
    lui t1, 0x3F800
    fatan t0, t1
    sw t0, 80(s0)
    lui t1, 0xBF800
    fatan t0, t1
    sw t0, 84(s0)
    lui t1, 0x3F800
    addi t1, t1, -1
    fatan t0, t1
    sw t0, 88(s0)
    lui t1, 0xBF800
    addi t1, t1, -1
    fatan t0, t1
    sw t0, 92(s0)

# FDIV.S BEFORE WFI, WOKEN BY THE PWM WRAP
    li t0, IRQ_PWM
    sw t0, IRQ_ENABLE(s3)
    sw t0, IRQ_PENDING(s3)
    li t0, MEIE
    csrw mie, t0
    lw t1, PWM_COUNT(s3)
    fdiv.s s11, a1, a2
    wfi
    lw t2, PWM_COUNT(s3)
    sw s11, 96(s0)
    sw t1, 100(s0)
    sw t2, 104(s0)

# WFI WITH THE WRAP ALREADY PENDING
    lw t1, PWM_COUNT(s3)
    wfi
    lw t2, PWM_COUNT(s3)
    sw t1, 108(s0)
    sw t2, 112(s0)

# MIP WITH THE WRAP PENDING AND ENABLED
    csrr t1, mip
    sw t1, 116(s0)
    csrw mie, zero
    sw zero, IRQ_ENABLE(s3)
    li t6, 4
1:  addi t6, t6, -1
    bnez t6, 1b
    csrr t1, mip
    sw t1, 120(s0)

# COUNTER CARRIES INTO THE UPPER HALVES
    csrwi mcycleh, 5
    li t0, -16
    csrw mcycle, t0
    li t6, 12
1:  addi t6, t6, -1
    bnez t6, 1b
    csrr t1, mcycle
    csrr t2, mcycleh
    sw t1, 124(s0)
    sw t2, 128(s0)
    csrwi minstreth, 9
    li t0, -4
    csrw minstret, t0
    nop
    nop
    nop
    nop
    nop
    nop
    csrr t1, minstret
    csrr t2, minstreth
    sw t1, 132(s0)
    sw t2, 136(s0)

# MCAUSE WRITE AND FMIN.S OF TWO NANS
    li t0, 0x8000000B
    csrw mcause, t0
    csrr t1, mcause
    sw t1, 140(s0)
    li t0, 0x7FC01234
    li t1, 0xFFC00005
    fmin.s t2, t0, t1
    sw t2, 144(s0)

# ILLEGAL SYSTEM AND FMV ENCODINGS
    li s9, 0
    li s10, 0
    la t0, trap
    csrw mtvec, t0
    .word 0x10200073                # SRET
    .word 0xF0028353                # FMV.W.X t1, t0
    csrr t0, mvendorid
    csrr t1, marchid
    csrr t2, mimpid
    csrr t3, mhartid
    or t0, t0, t1
    or t0, t0, t2
    or t0, t0, t3
    sw s10, 148(s0)
    sw s9, 152(s0)
    sw t0, 156(s0)

# DIVIDE RESULT TO X2 THROUGH THE SECOND WRITE PORT
    fdiv.s sp, a1, a2
    sw sp, 160(s0)

# ALU OPERATIONS BEHIND A WRITE TO FRM, AGAINST ONE TO MSCRATCH
    csrr t0, mcycle
    csrwi frm, 0
    addi t1, zero, 1
    addi t1, t1, 1
    addi t1, t1, 1
    addi t1, t1, 1
    csrr t2, mcycle
    sub t3, t2, t0
    csrr t0, mcycle
    csrwi mscratch, 0
    addi t1, zero, 1
    addi t1, t1, 1
    addi t1, t1, 1
    addi t1, t1, 1
    csrr t2, mcycle
    sub t4, t2, t0
    sw t3, 164(s0)
    sw t4, 168(s0)

    # ALU RESULT TO x2
    # The store reads x2 from the register file, past every forwarding stage.
    addi sp, zero, 0x123
    addi sp, sp, 1
    addi t1, zero, 0
    addi t1, zero, 0
    addi t1, zero, 0
    addi t1, zero, 0
    addi t1, zero, 0
    sw sp, 172(s0)

    lui t0, DONE
    sw t0, MAILBOX_OUT(s3)
done:
    j done

# TRAP HANDLER
trap:
    csrr s9, mcause
    addi s10, s10, 1
    csrr t3, mepc
    addi t3, t3, 4
    csrw mepc, t3
    mret
