# fflags read right after each kind of FP operation, and cleared right after an FMA.
# expect x8 = 1
# expect x9 = 8
# expect x18 = 0x10
# expect x19 = 5
# expect x20 = 1
# expect x21 = 1
# expect x22 = 0
# expect x23 = 1
# expect x24 = 0
# expect x25 = 1
# expect x26 = 1
# expect x27 = 0x10
# expect code = 1
    .text
    .globl _start
_start:
    li       x10, 0x3F800000
    li       x11, 0x30800000
    li       x12, 0xBF800000
    li       x13, 0x7F000000
    li       x14, 0x40400000
    csrwi    fflags, 0
    fadd.s   x5, x10, x11
    csrr  x8, fflags
    csrwi    fflags, 0
    fdiv.s   x5, x10, zero
    csrr  x9, fflags
    csrwi    fflags, 0
    fsqrt.s  x5, x12
    csrr  x18, fflags
    csrwi    fflags, 0
    fmul.s   x5, x13, x13
    csrr  x19, fflags
    csrwi    fflags, 0
    .insn    r 0x0B, 0, 0, x5, x10, x0
    csrr  x20, fflags
    csrwi    fflags, 0
    fcvt.w.s x5, x11
    csrr  x21, fflags
    fadd.s   x5, x10, x11
    csrw  fflags, zero
    csrr  x22, fflags
    fadd.s   x5, x10, x11
    csrrw  x23, fflags, zero
    csrr  x24, fflags
    fadd.s   x5, x10, x11
    csrr     x25, fcsr
    csrwi    fflags, 0
    fdiv.s   x5, x10, x14
    csrr  x26, fflags
    csrwi    fflags, 0
    fmadd.s  x5, x12, x12, x12
    feq.s    x6, x5, x5
    fle.s    x6, x5, x10
    li       x7, 0x7F800001
    flt.s    x6, x7, x10
    csrr  x27, fflags
    li       x31, 0x20000F00
    li       x30, 1
    sw       x30, 0(x31)
hang:
    j        hang
