.include "wigeon.inc"

.set sig_offset, 0
.macro put reg
    sw \reg, sig_offset(s11)
    .set sig_offset, sig_offset + 4
.endm

.text
    setup
    la t0, handler + 3
    csrw mtvec, t0
    la s11, signature
    la s10, trap_log
    la s9, values
    lw a0, 0(s9)
    lw a1, 4(s9)
    lw a2, 8(s9)
    lw a3, 12(s9)

# REGISTER AND IMMEDIATE OPERATIONS
    add t0, a0, a1
    sub t1, a0, a1
    and t2, a0, a1
    or t3, a0, a1
    xor t4, a0, a1
    sll t5, a0, a2
    srl t6, a1, a2
    sra a4, a1, a2
    put t0
    put t1
    put t2
    put t3
    put t4
    put t5
    put t6
    put a4
    slt t0, a0, a1
    slt t1, a1, a0
    sltu t2, a0, a1
    sltu t3, a1, a0
    addi t4, a0, -2048
    andi t5, a1, 0x7F0
    ori t6, a0, -16
    xori a4, a1, -1
    put t0
    put t1
    put t2
    put t3
    put t4
    put t5
    put t6
    put a4
    slti t0, a1, -1
    sltiu t1, a0, -1
    slli t2, a0, 31
    srli t3, a1, 7
    srai t4, a1, 7
    lui t5, 0xFEDCB
    auipc t6, 0x12345
    sra a4, a1, a3
    put t0
    put t1
    put t2
    put t3
    put t4
    put t5
    put t6
    put a4

# FORWARDING AND LOAD USE AT EACH DISTANCE
    addi t0, zero, 11
    add t1, t0, t0
    addi t0, zero, 12
    nop
    add t2, t0, t0
    addi t0, zero, 13
    nop
    nop
    add t3, t0, t0
    lw t0, 0(s9)
    add t4, t0, a2
    lw t0, 4(s9)
    nop
    add t5, t0, a2
    lw t0, 8(s9)
    nop
    nop
    add t6, t0, a2
    lw t0, 12(s9)
    nop
    nop
    nop
    add a4, t0, a2
    put t1
    put t2
    put t3
    put t4
    put t5
    put t6
    put a4
    lw t0, 16(s9)
    fadd.s t1, t0, t0
    fadd.s t2, t1, t0
    nop
    fmul.s t3, t2, t0
    nop
    nop
    fsub.s t4, t3, t1
    nop
    nop
    nop
    fmadd.s t5, t4, t0, t3
    sw t5, 0(s10)
    lw t6, 0(s10)
    sw t6, 4(s10)
    lw a4, 4(s10)
    put t1
    put t2
    put t3
    put t4
    put t5
    put a4

# LOADS AND STORES AT EVERY ALIGNMENT
    addi t0, s11, sig_offset
    .set sig_offset, sig_offset + 16
    sw a1, 0(t0)
    sb a0, 4(t0)
    srli t1, a0, 8
    sb t1, 5(t0)
    sb a1, 6(t0)
    sb a2, 7(t0)
    sh a0, 8(t0)
    sh a1, 10(t0)
    sw zero, 12(t0)
    sh a3, 14(t0)
    lb t1, 0(t0)
    lb t2, 1(t0)
    lb t3, 2(t0)
    lb t4, 3(t0)
    lbu t5, 0(t0)
    lbu t6, 1(t0)
    lbu a4, 2(t0)
    lbu a5, 3(t0)
    put t1
    put t2
    put t3
    put t4
    put t5
    put t6
    put a4
    put a5
    lh t1, 0(t0)
    lh t2, 2(t0)
    lhu t3, 0(t0)
    lhu t4, 2(t0)
    lw t5, 4(t0)
    lw t6, 0(zero)
    lui a4, 0x30000
    lw a4, 0(a4)
    put t1
    put t2
    put t3
    put t4
    put t5
    put t6
    put a4

# BRANCHES BOTH WAYS
    li t0, 0
    beq a0, a0, 1f
    ori t0, t0, 1
1:  beq a0, a1, 1f
    ori t0, t0, 2
1:  bne a0, a1, 1f
    ori t0, t0, 4
1:  bne a0, a0, 1f
    ori t0, t0, 8
1:  blt a1, a0, 1f
    ori t0, t0, 16
1:  blt a0, a1, 1f
    ori t0, t0, 32
1:  bge a0, a1, 1f
    ori t0, t0, 64
1:  bge a1, a0, 1f
    ori t0, t0, 128
1:  bltu a0, a1, 1f
    ori t0, t0, 256
1:  bltu a1, a0, 1f
    ori t0, t0, 512
1:  bgeu a1, a0, 1f
    ori t0, t0, 1024
1:  bgeu a0, a1, 1f
    ori t0, t0, -2048
1:  li t1, 3
    li t2, 0
2:  addi t2, t2, 5
    addi t1, t1, -1
    bnez t1, 2b
    jal t3, 1f
    nop
1:  la t4, 1f
    jalr t5, 0(t4)
    nop
1:  sub t3, t3, t4
    sub t5, t5, t4
    put t0
    put t2
    put t3
    put t5

# CSR ACCESS
    li t0, 0x5A5A0F0F
    csrrw t1, mscratch, t0
    csrrs t2, mscratch, a2
    csrrc t3, mscratch, a3
    csrrwi t4, mscratch, 0x15
    csrrsi t5, mscratch, 0x0A
    csrrci t6, mscratch, 0x1F
    csrr a4, mscratch
    put t2
    put t3
    put t4
    put t5
    put t6
    put a4
    csrr t1, misa
    csrr t2, mvendorid
    csrr t3, mhartid
    csrr t4, mstatus
    andi t4, t4, -129
    csrr t5, mtval
    csrr t6, mtvec
    la a4, handler
    sub t6, t6, a4
    ori t0, a0, 3
    csrw mepc, t0
    csrr a5, mepc
    put t1
    put t2
    put t3
    put t4
    put t5
    put t6
    put a5

    # Counters move forward. minstret must step by at least the three
    # instructions from the first read to the second.
    csrr t1, mcycle
    csrr t2, minstret
    nop
    nop
    csrr t3, minstret
    csrr t4, mcycle
    sub t3, t3, t2
    sltiu t3, t3, 3
    sltu t4, t1, t4
    xori t4, t4, 1
    add s1, s1, t3
    add s1, s1, t4

# TRAPS AND MRET
    csrsi mstatus, 8
    ecall
    ebreak
    .word 0x00000000
    .word 0x00002007            # flw f0, 0(zero)
    .word 0xE0000053            # fmv.x.w zero, f0
    .insn r 0x0B, 3, 0, t0, t1, x0
    lw t0, 1(s9)
    lh t0, 3(s9)
    sw a0, 2(s9)
    sh a0, 1(s9)
    li t1, 0x1234
    la t2, 1f
    jalr t1, 2(t2)
1:  .insn b 0x63, 0, x0, x0, 6
    .insn b 0x63, 1, x0, x0, 6
    .word 0x0060006F            # jal zero, .+6
    csrr t3, mstatus
    fence
    put t1
    put t3
    lw t4, 0(s9)
    put t4

# PSEUDO-RANDOM SEQUENCE
.include "isa_random.S"

    finish

# TRAP HANDLER
handler:
    csrr t5, mcause
    csrr t6, mepc
    csrr a4, mstatus
    la a5, handler
    sub t6, t6, a5
    sw t5, 0(s10)
    sw t6, 4(s10)
    sw a4, 8(s10)
    addi s10, s10, 12
    csrr t5, mepc
    addi t5, t5, 4
    csrw mepc, t5
    mret

.data
values:
    .word 0x12345678, 0xFEDCBA98, 5, 0x00000024
    .float 1.75
random_seed:
.include "isa_random_data.S"

.bss
signature:
    .space 4 * 120
trap_log:
    .space 4 * 3 * 16
random_scratch:
    .space 4 * 16
