.include "wigeon.inc"

# Each round sums the 16 words that the host leaves in bank 1 (data words
# 1 + 8j) and compares the sum with the value that the host wrote. Data word 2
# counts rounds and word 3 counts mismatches. The testbench patches a jump to
# marker into the loop while the core is halted, so the loop must start at
# 0x01c and marker at 0x0c0.
.equ HAMMER_SUM, 0x5078F168

.text
    lui s3, 0x20000
    lui s0, 0x10000
    addi s1, s0, 4
    li s2, 0
    li s4, 0
    li s5, HAMMER_SUM

# SUM BANK 1
round:
    lw a0, 0(s1)
    lw a1, 32(s1)
    lw a2, 64(s1)
    lw a3, 96(s1)
    lw a4, 128(s1)
    lw a5, 160(s1)
    lw a6, 192(s1)
    lw a7, 224(s1)
    lw t0, 256(s1)
    lw t1, 288(s1)
    lw t2, 320(s1)
    lw t3, 352(s1)
    lw t4, 384(s1)
    lw t5, 416(s1)
    lw t6, 448(s1)
    lw s6, 480(s1)
    add a0, a0, a1
    add a2, a2, a3
    add a4, a4, a5
    add a6, a6, a7
    add t0, t0, t1
    add t2, t2, t3
    add t4, t4, t5
    add t6, t6, s6
    add a0, a0, a2
    add a4, a4, a6
    add t0, t0, t2
    add t4, t4, t6
    add a0, a0, a4
    add t0, t0, t4
    add a0, a0, t0
    beq a0, s5, 1f
    addi s2, s2, 1
1:  addi s4, s4, 1
    sw s4, 8(s0)
    sw s2, 12(s0)
    sw s4, 1280(s1)

# MAILBOX ECHO
    lw t0, MAILBOX_IN(s3)
    addi t0, t0, 1
    sw t0, MAILBOX_OUT(s3)
    j round

# PATCH TARGET
marker:
    lui t0, 0xCAFE0
    sw t0, MAILBOX_OUT(s3)

# SIX-LOAD BURSTS ON BANK 1
# A host request that arrives just before a burst is refused for seven cycles,
# one while the bank clock opens and six for the loads. That is one short of
# the starvation hold, so host traffic must never lengthen a round. The
# shortest and longest rounds in cycles go to data words 6 and 8, the round
# count to word 10. The loop ends when MAILBOX_IN changes.
    lw s7, MAILBOX_IN(s3)
    li s8, -1
    li s9, 0
    li s10, 0
burst_round:
    li t1, 16
    csrr t2, mcycle
1:  lw a0, 4(s0)
    lw a1, 12(s0)
    lw a2, 20(s0)
    lw a3, 28(s0)
    lw a4, 36(s0)
    lw a5, 44(s0)
    addi t1, t1, -1
    bnez t1, 1b
    csrr t3, mcycle
    sub t3, t3, t2
    bgeu t3, s8, 2f
    mv s8, t3
2:  bgeu s9, t3, 3f
    mv s9, t3
3:  addi s10, s10, 1
    sw s8, 24(s0)
    sw s9, 32(s0)
    sw s10, 40(s0)
    lw t0, MAILBOX_IN(s3)
    beq t0, s7, burst_round

    lui t0, DONE
    sw t0, MAILBOX_OUT(s3)
4:  j 4b
