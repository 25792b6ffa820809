.include "wigeon.inc"

.text
    setup
    la s11, results
    la t0, handler
    csrw mtvec, t0
    la t0, operands
    lw a1, 0(t0)
    lw a2, 4(t0)
    li t0, IRQ_MAILBOX
    sw t0, IRQ_ENABLE(s0)
    li t0, MEIE
    csrw mie, t0
    csrsi mstatus, 8

# The quotient must land while the core sleeps, before the clocks stop. The
# handler leaves x5 alone.
    fdiv.s x5, a1, a2
    wfi
woken:
    sw x5, 0(s11)
    csrr t0, mstatus
    sw t0, 12(s11)
    lw t0, MAILBOX_IN(s0)
    seqz t0, t0
    add s1, s1, t0
    finish

# TRAP HANDLER
handler:
    csrr t1, mcause
    csrr t2, mepc
    la t3, woken
    sub t2, t2, t3
    sw t1, 4(s11)
    sw t2, 8(s11)
    li t3, IRQ_MAILBOX
    sw t3, IRQ_PENDING(s0)
    mret

.data
operands:
    .float 1.0, 7.0

.bss
results:
    .space 16
