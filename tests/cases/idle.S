.include "wigeon.inc"

.text
    setup
    la s11, results

# PWM ON EVERY AXIS WITH FIXED DUTIES
    la t0, duties
    li t1, 0x20000000 + DUTY0_U
    li t2, 4
1:  lw t3, 0(t0)
    lw t4, 4(t0)
    lw t5, 8(t0)
    sw t3, 0(t1)
    sw t4, 4(t1)
    sw t5, 8(t1)
    addi t0, t0, 12
    addi t1, t1, 0x10
    addi t2, t2, -1
    bnez t2, 1b
    li t0, 0xF
    sw t0, PWM_CTRL(s0)
    li t0, 1
    sw t0, DRV_CTRL(s0)

# ADC CAPTURE AT EVERY WRAP, NO ADC INTERRUPT
    la t0, adc_words
    li t1, DATA_BASE
    sub t0, t0, t1
    srli t0, t0, 2
    sw t0, ADC_DEST(s0)
    li t0, 1
    sw t0, ADC_CTRL(s0)

    lw t0, PWM_CTRL(s0)
    lw t1, DRV_CTRL(s0)
    lw t2, ADC_CTRL(s0)
    lw t3, DUTY0_U + 0x38(s0)
    sw t0, 0(s11)
    sw t1, 4(s11)
    sw t2, 8(s11)
    sw t3, 12(s11)

# SLEEP UNTIL THE HOST WRITES MAILBOX_IN
    # Done is reported before the first WFI, so that the host can measure the
    # idle state as soon as the program has set it up.
    li t0, IRQ_MAILBOX
    sw t0, IRQ_ENABLE(s0)
    li t0, MEIE
    csrw mie, t0
    csrci mstatus, 8
    lui t0, DONE
    sw t0, MAILBOX_OUT(s0)
1:  wfi
    lw t0, IRQ_PENDING(s0)
    andi t0, t0, IRQ_MAILBOX
    beqz t0, 1b
    li t0, IRQ_MAILBOX
    sw t0, IRQ_PENDING(s0)
    lw t0, MAILBOX_IN(s0)
    seqz t0, t0
    add s1, s1, t0
    finish

.data
duties:
    .word 200, 1437, 2600
    .word 1000, 1100, 1200
    .word 2874, 0, 1437
    .word 24, 2850, 700

.bss
adc_words:
    .space 20
results:
    .space 16
