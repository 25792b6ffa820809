.include "wigeon.inc"

# The loaded words are data-memory words 257 + 8k (k = 0 to 15), which sit in
# bank 1 for every NUM_BANKS. Words 385 + 8k are left to the host.
.equ HAMMER, DATA_BASE + 4 * 257

.text
    setup
    la s11, results

# FILL THE HAMMERED WORDS
    la t0, pattern
    li t1, HAMMER
    li t2, 16
    li s2, 0
1:  lw t3, 0(t0)
    sw t3, 0(t1)
    add s2, s2, t3
    addi t0, t0, 4
    addi t1, t1, 32
    addi t2, t2, -1
    bnez t2, 1b

# LOAD ONE BANK BACK TO BACK UNTIL THE HOST WRITES MAILBOX_IN
    li s3, HAMMER
round:
    lw t0, 0(s3)
    lw t1, 32(s3)
    lw t2, 64(s3)
    lw t3, 96(s3)
    lw t4, 128(s3)
    lw t5, 160(s3)
    lw t6, 192(s3)
    lw a0, 224(s3)
    lw a1, 256(s3)
    lw a2, 288(s3)
    lw a3, 320(s3)
    lw a4, 352(s3)
    lw a5, 384(s3)
    lw a6, 416(s3)
    lw a7, 448(s3)
    lw s4, 480(s3)
    add t0, t0, t1
    add t2, t2, t3
    add t4, t4, t5
    add t6, t6, a0
    add a1, a1, a2
    add a3, a3, a4
    add a5, a5, a6
    add a7, a7, s4
    add t0, t0, t2
    add t4, t4, t6
    add a1, a1, a3
    add a5, a5, a7
    add t0, t0, t4
    add a1, a1, a5
    add s5, t0, a1
    sub t0, s5, s2
    snez t0, t0
    add s1, s1, t0
    lw t0, MAILBOX_IN(s0)
    beqz t0, round

    sw s5, 0(s11)
    sw s2, 4(s11)
    finish

.data
pattern:
    .word 0x01234567, 0x89ABCDEF, 0xFEDCBA98, 0x76543210
    .word 0x0F0F0F0F, 0xF0F0F0F0, 0x33333333, 0xCCCCCCCC
    .word 0x5A5A5A5A, 0xA5A5A5A5, 0x00000001, 0x80000000
    .word 0x7FFFFFFF, 0xFFFFFFFF, 0x13579BDF, 0x2468ACE0

.bss
results:
    .space 8
