.include "wigeon.inc"

# The host halts the core in the loop, writes a NOP over patch_site and
# addi a1, zero, 0x2A5 over patch_value, and releases HALT.
.text
    setup
    la s11, results
    li a0, 0
spin:
    addi a0, a0, 1
patch_site:
    j spin
patch_value:
    li a1, 0x111
    sw a1, 0(s11)
    finish

.data
    .word 0

.bss
results:
    .space 4
