# Host halt in a running loop, a program word patched during the halt, and resume.
# run halt_at=300
# patch patched = 0x00200313
# expect x6 = 2
# expect x7 = 1
# expect code = 1
    .text
    .globl _start
_start:
    li     x5, 0
    li     x3, 0x20000F00
loop:
    addi   x5, x5, 1
    lw     x4, 0x10(x3)
    beqz   x4, loop
patched:
    li     x6, 1
    sltiu  x7, x5, 10
    xori   x7, x7, 1
    li     x31, 0x20000F00
    li     x30, 1
    sw     x30, 0(x31)
hang:
    j      hang
