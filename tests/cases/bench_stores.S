.include "wigeon.inc"

# The testbench runs this while it reads and writes the peripheral registers.
# MAILBOX_IN gives the number of blocks. A block stores to MAILBOX_OUT in
# every cycle but the few of its loop branch, so a host access that waits for
# a cycle with no core access waits about one block.
.text
    setup
    lw a0, MAILBOX_IN(s0)

# STORES
block:
    .rept 384
    sw a0, MAILBOX_OUT(s0)
    .endr
    addi a0, a0, -1
    bnez a0, block

    finish
