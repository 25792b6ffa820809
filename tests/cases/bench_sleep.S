.include "wigeon.inc"

# Data word 0 takes mcycle just before WFI and word 1 just after the mailbox
# wakes the core. The testbench compares the two with the time it let the
# core sleep.
.text
    lui s0, 0x20000
    lui s2, 0x10000
    li t0, IRQ_MAILBOX
    sw t0, IRQ_ENABLE(s0)
    li t0, MEIE
    csrw mie, t0
    csrci mstatus, 8

# SLEEP
    csrr a0, mcycle
1:  wfi
    lw t0, IRQ_PENDING(s0)
    andi t0, t0, IRQ_MAILBOX
    beqz t0, 1b
    csrr a1, mcycle

# REPORT
    sw a0, 0(s2)
    sw a1, 4(s2)
    li t0, IRQ_MAILBOX
    sw t0, IRQ_PENDING(s0)
    sw zero, IRQ_ENABLE(s0)
    lui t0, DONE
    sw t0, MAILBOX_OUT(s0)
2:  wfi
    j 2b
