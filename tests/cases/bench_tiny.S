.include "wigeon.inc"

# The testbench runs this after each reset test. It reports a store and load
# round trip, then counts in data word 4 so that the host can see it run.
.text
    lui s3, 0x20000
    lui s0, 0x10000
    li s2, 0

# STORE AND LOAD BACK
    li t0, 0x01234567
    sw t0, 20(s0)
    lw t1, 20(s0)
    beq t0, t1, 1f
    addi s2, s2, 1
1:  lui t1, DONE
    or t1, t1, s2
    sw t1, MAILBOX_OUT(s3)

# SPIN
    li s4, 0
spin:
    addi s4, s4, 1
    sw s4, 16(s0)
    j spin
