// Execute stage: ALU, branches, load/store request, traps and issue to the FP units.
module wg_cpu_execute #(
  parameter int NUM_BANKS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // control
  input  logic        hold,
  input  logic        halt,
  input  logic        d_go,           // the decode instruction enters execute
  input  logic        irq_enabled,    // mip & mie & mstatus.MIE
  input  logic [4:0]  div_write_in,

  // decode stage
  input  logic [31:0] d_pc,
  input  logic [31:0] d_a,
  input  logic [31:0] d_b,
  input  logic [31:0] d_c,
  input  logic [2:0]  d_fwd_a,
  input  logic [2:0]  d_fwd_b,
  input  logic [2:0]  d_fwd_c,
  input  logic [4:0]  d_rs1,
  input  logic [4:0]  d_rd,
  input  logic        d_write_main,
  input  logic        d_write_second,
  input  logic [31:0] d_imm,
  input  logic        d_branch,
  input  logic        d_jal,
  input  logic        d_jalr,
  input  logic        d_load,
  input  logic        d_store,
  input  logic        d_csr,
  input  logic        d_fma,
  input  logic        d_trig,
  input  logic        d_div,
  input  logic        d_ecall,
  input  logic        d_ebreak,
  input  logic        d_mret,
  input  logic        d_wfi,
  input  logic        d_illegal,
  input  logic [3:0]  d_alu_fn,
  input  logic        d_alu_imm,
  input  logic [1:0]  d_alu_a_sel,
  input  logic [2:0]  d_funct3,
  input  logic [4:0]  d_fma_op,
  input  logic        d_use_rm,
  input  logic [1:0]  d_trig_op,
  input  logic        d_div_sqrt,
  input  logic [11:0] d_csr_addr,
  input  logic        d_csr_write,
  input  logic        d_csr_frm,

  // forwarding sources
  input  logic [31:0] s2_result,
  input  logic [31:0] s3_result,
  input  logic [31:0] s4_result,

  // CSR file
  input  logic [2:0]  frm,
  input  logic [31:0] mtvec,
  input  logic [31:0] mepc,
  input  logic [31:0] csr_rdata,
  output logic [11:0] csr_addr,
  output logic        csr_access,     // committed CSR instruction
  output logic        csr_write,
  output logic [1:0]  csr_op,         // 1 write, 2 set, 3 clear
  output logic [31:0] csr_wdata,
  output logic        trap_take,
  output logic [31:0] trap_cause,
  output logic        mret_take,
  output logic        retire,

  // state seen by the hazard check
  output logic        e_valid,
  output logic [31:0] e_pc,
  output logic [4:0]  e_rd,
  output logic        e_write_main,
  output logic        e_write_second,
  output logic        e_late,
  output logic        e_fp,
  output logic        e_fma,
  output logic        e_trig,
  output logic        e_div,
  output logic        e_frm,
  output logic        e_mem,
  output logic        e_stop,         // execute keeps its instruction this cycle

  // flow
  output logic        redirect,
  output logic [31:0] redirect_pc,
  output logic        wfi_enter,

  // S2 entry
  output logic        s2_in_valid,
  output logic        s2_in_write,
  output logic [4:0]  s2_in_rd,
  output logic [31:0] s2_in_result,
  output logic        s2_in_load,
  output logic        s2_in_fma,
  output logic        s2_in_frm,
  output logic [2:0]  s2_in_funct3,
  output logic [1:0]  s2_in_offset,
  output logic        s2_in_dmem,
  output logic        s2_in_periph,
  output logic        second_issue,   // trig or divide leaves execute

  // data memory and peripherals
  output logic        dmem_req,
  output logic        dmem_we,
  output logic [3:0]  dmem_be,
  output logic [31:0] dmem_addr,
  output logic [31:0] dmem_wdata,
  output logic        periph_req,
  output logic        periph_we,
  output logic [3:0]  periph_be,
  output logic [11:0] periph_addr,
  output logic [31:0] periph_wdata,

  // units
  output logic        fma_valid,
  output logic [4:0]  fma_op,
  output logic [2:0]  unit_rm,
  output logic [31:0] unit_a,
  output logic [31:0] unit_b,
  output logic [31:0] unit_c,
  output logic        trig_valid,
  output logic [1:0]  trig_op,
  output logic        div_valid,
  output logic        div_sqrt
);

  localparam int DMEM_BITS = 10 + $clog2(NUM_BANKS);

  // EXECUTE REGISTERS
  logic [31:0] e_a_reg;
  logic [31:0] e_b_reg;
  logic [31:0] e_c_reg;
  logic [2:0]  e_fwd_a;
  logic [2:0]  e_fwd_b;
  logic [2:0]  e_fwd_c;
  logic [4:0]  e_rs1;
  logic [31:0] e_imm;
  logic        e_branch;
  logic        e_jal;
  logic        e_jalr;
  logic        e_load;
  logic        e_store;
  logic        e_csr;
  logic        e_ecall;
  logic        e_ebreak;
  logic        e_mret;
  logic        e_wfi;
  logic        e_illegal;
  logic [3:0]  e_alu_fn;
  logic        e_alu_imm;
  logic [1:0]  e_alu_a_sel;
  logic [2:0]  e_funct3;
  logic [4:0]  e_fma_op;
  logic        e_use_rm;
  logic [1:0]  e_trig_op;
  logic        e_div_sqrt;
  logic [11:0] e_csr_addr;
  logic        e_csr_write;

  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic        flush;

  // A held instruction takes its forwarded operands into its own registers,
  // because the producers move on while it waits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_fwd_a <= 3'd0;
      e_fwd_b <= 3'd0;
      e_fwd_c <= 3'd0;
    end else if (flush) begin
      e_valid <= 1'b0;
      e_fwd_a <= 3'd0;
      e_fwd_b <= 3'd0;
      e_fwd_c <= 3'd0;
    end else if (!e_stop) begin
      e_valid <= d_go;
      e_fwd_a <= d_fwd_a;
      e_fwd_b <= d_fwd_b;
      e_fwd_c <= d_fwd_c;
    end else begin
      e_fwd_a <= 3'd0;
      e_fwd_b <= 3'd0;
      e_fwd_c <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!e_stop) begin
      e_a_reg <= d_a;
      e_b_reg <= d_b;
      e_c_reg <= d_c;
    end else begin
      e_a_reg <= a;
      e_b_reg <= b;
      e_c_reg <= c;
    end
  end

  always_ff @(posedge clk) begin
    if (!e_stop) begin
      e_pc           <= d_pc;
      e_rs1          <= d_rs1;
      e_rd           <= d_rd;
      e_write_main   <= d_write_main;
      e_write_second <= d_write_second;
      e_imm          <= d_imm;
      e_branch       <= d_branch;
      e_jal          <= d_jal;
      e_jalr         <= d_jalr;
      e_load         <= d_load;
      e_store        <= d_store;
      e_csr          <= d_csr;
      e_fma          <= d_fma;
      e_trig         <= d_trig;
      e_div          <= d_div;
      e_ecall        <= d_ecall;
      e_ebreak       <= d_ebreak;
      e_mret         <= d_mret;
      e_wfi          <= d_wfi;
      e_illegal      <= d_illegal;
      e_alu_fn       <= d_alu_fn;
      e_alu_imm      <= d_alu_imm;
      e_alu_a_sel    <= d_alu_a_sel;
      e_funct3       <= d_funct3;
      e_fma_op       <= d_fma_op;
      e_use_rm       <= d_use_rm;
      e_trig_op      <= d_trig_op;
      e_div_sqrt     <= d_div_sqrt;
      e_csr_addr     <= d_csr_addr;
      e_csr_write    <= d_csr_write;
      e_frm          <= d_csr_frm;
    end
  end

  assign e_late = e_load | e_fma;
  assign e_fp   = e_fma | e_trig | e_div;
  assign e_mem  = e_load | e_store;

  // OPERANDS
  assign a = ({32{e_fwd_a[0]}} & s2_result) | ({32{e_fwd_a[1]}} & s3_result)
           | ({32{e_fwd_a[2]}} & s4_result) | ({32{e_fwd_a == 3'd0}} & e_a_reg);
  assign b = ({32{e_fwd_b[0]}} & s2_result) | ({32{e_fwd_b[1]}} & s3_result)
           | ({32{e_fwd_b[2]}} & s4_result) | ({32{e_fwd_b == 3'd0}} & e_b_reg);
  assign c = ({32{e_fwd_c[0]}} & s2_result) | ({32{e_fwd_c[1]}} & s3_result)
           | ({32{e_fwd_c[2]}} & s4_result) | ({32{e_fwd_c == 3'd0}} & e_c_reg);

  // ALU
  logic [31:0] alu_a;
  logic [31:0] alu_b;
  logic [31:0] alu_sum;
  logic [31:0] alu_result;
  logic        alu_sub;

  always_comb begin
    case (e_alu_a_sel)
      2'd1:    alu_a = e_pc;
      2'd2:    alu_a = 32'd0;
      default: alu_a = a;
    endcase
  end

  assign alu_b   = e_alu_imm ? e_imm : b;
  assign alu_sub = e_alu_fn[3] & !e_alu_imm;
  assign alu_sum = alu_a + (alu_sub ? ~alu_b : alu_b) + {31'd0, alu_sub};

  always_comb begin
    case (e_alu_fn[2:0])
      3'd1:    alu_result = alu_a << alu_b[4:0];
      3'd2:    alu_result = {31'd0, $signed(alu_a) < $signed(alu_b)};
      3'd3:    alu_result = {31'd0, alu_a < alu_b};
      3'd4:    alu_result = alu_a ^ alu_b;
      3'd5:    alu_result = e_alu_fn[3] ? 32'($signed(alu_a) >>> alu_b[4:0]) : (alu_a >> alu_b[4:0]);
      3'd6:    alu_result = alu_a | alu_b;
      3'd7:    alu_result = alu_a & alu_b;
      default: alu_result = alu_sum;
    endcase
  end

  // BRANCHES AND JUMPS
  logic        equal;
  logic        less;
  logic        less_unsigned;
  logic        condition;
  logic        taken;
  logic [31:0] pc_target;
  logic [31:0] link;
  logic [31:0] address;
  logic [31:0] jump_target;

  assign equal         = (a == b);
  assign less          = $signed(a) < $signed(b);
  assign less_unsigned = a < b;

  always_comb begin
    case (e_funct3)
      3'd0:    condition = equal;
      3'd1:    condition = !equal;
      3'd4:    condition = less;
      3'd5:    condition = !less;
      3'd6:    condition = less_unsigned;
      default: condition = !less_unsigned;
    endcase
  end

  assign pc_target   = e_pc + e_imm;
  assign link        = e_pc + 32'd4;
  assign address     = a + e_imm;
  assign taken       = (e_branch & condition) | e_jal | e_jalr;
  assign jump_target = e_jalr ? {address[31:1], 1'b0} : pc_target;

  // LOAD AND STORE
  logic misaligned;
  logic in_dmem;
  logic in_periph;
  logic mem_go;

  always_comb begin
    case (e_funct3[1:0])
      2'd0:    misaligned = 1'b0;
      2'd1:    misaligned = address[0];
      default: misaligned = address[1:0] != 2'd0;
    endcase
  end

  // REGION DECODE
  // The region test feeds dmem_req and the bank selects, so it must not wait
  // for the adder's top carry. A field of a + imm equals a constant K exactly
  // when a ^ imm ^ K equals the carries that K implies, which needs no carry
  // chain. Both carry-in cases are tested and the low-part carry picks one.
  localparam int HIGH = 32 - DMEM_BITS;
  localparam logic [HIGH-1:0] DMEM_KEY = HIGH'(32'h1000_0000 >> DMEM_BITS);
  localparam logic [19:0]     PERIPH_KEY = 20'h20000;

  logic [HIGH-1:0] dmem_sum;
  logic [HIGH-1:0] dmem_generate;
  logic            dmem_carry;
  logic [19:0]     periph_sum;
  logic [19:0]     periph_generate;
  logic            periph_carry;

  assign dmem_sum        = a[31:DMEM_BITS] ^ e_imm[31:DMEM_BITS] ^ DMEM_KEY;
  assign dmem_generate   = (a[31:DMEM_BITS] & e_imm[31:DMEM_BITS])
                         | ((a[31:DMEM_BITS] | e_imm[31:DMEM_BITS]) & ~DMEM_KEY);
  assign dmem_carry      = 1'(({1'b0, a[DMEM_BITS-1:0]} + {1'b0, e_imm[DMEM_BITS-1:0]}) >> DMEM_BITS);
  assign periph_sum      = a[31:12] ^ e_imm[31:12] ^ PERIPH_KEY;
  assign periph_generate = (a[31:12] & e_imm[31:12]) | ((a[31:12] | e_imm[31:12]) & ~PERIPH_KEY);
  assign periph_carry    = 1'(({1'b0, a[11:0]} + {1'b0, e_imm[11:0]}) >> 12);

  assign in_dmem   = dmem_sum == {dmem_generate[HIGH-2:0], dmem_carry};
  assign in_periph = periph_sum == {periph_generate[18:0], periph_carry};

  always_comb begin
    case (e_funct3[1:0])
      2'd0:    dmem_be = 4'b0001 << address[1:0];
      2'd1:    dmem_be = 4'b0011 << address[1:0];
      default: dmem_be = 4'b1111;
    endcase
    case (e_funct3[1:0])
      2'd0:    dmem_wdata = {4{b[7:0]}};
      2'd1:    dmem_wdata = {2{b[15:0]}};
      default: dmem_wdata = b;
    endcase
  end

  // TRAPS
  logic [2:0] rm;
  logic       rm_bad;
  logic       fault;
  logic       fire;
  logic       irq_take;
  logic       commit;
  logic [4:0] fault_cause;

  assign rm     = (e_funct3 == 3'd7) ? frm : e_funct3;
  assign rm_bad = e_use_rm & (rm > 3'd4);

  always_comb begin
    fault       = 1'b1;
    fault_cause = 5'd2;
    if (e_illegal | rm_bad) begin
      fault_cause = 5'd2;
    end else if (e_ebreak) begin
      fault_cause = 5'd3;
    end else if (e_ecall) begin
      fault_cause = 5'd11;
    end else if (e_load & misaligned) begin
      fault_cause = 5'd4;
    end else if (e_store & misaligned) begin
      fault_cause = 5'd6;
    end else if (taken & jump_target[1]) begin
      fault_cause = 5'd0;
    end else begin
      fault = 1'b0;
    end
  end

  // The trig write slot (E + 7) must not meet the divider's.
  assign e_stop   = hold | halt | (e_valid & e_trig & (div_write_in == 5'd7));
  assign irq_take = irq_enabled & e_valid & !e_wfi & !hold & !halt;
  assign fire     = e_valid & !e_stop & !irq_take;
  assign commit   = fire & !fault;
  assign mem_go   = fire & e_mem & !e_illegal & !misaligned;

  assign trap_take  = irq_take | (fire & fault);
  assign trap_cause = irq_take ? 32'h8000_000B : {27'd0, fault_cause};
  assign mret_take  = commit & e_mret;
  assign retire     = commit;
  assign wfi_enter  = commit & e_wfi;

  assign redirect = trap_take | (commit & (taken | e_mret | e_wfi));
  assign flush    = redirect | halt;

  always_comb begin
    if (trap_take) begin
      redirect_pc = mtvec;
    end else if (e_mret) begin
      redirect_pc = mepc;
    end else if (e_wfi) begin
      redirect_pc = link;
    end else begin
      redirect_pc = jump_target;
    end
  end

  // MEMORY REQUESTS
  assign dmem_req     = mem_go & in_dmem;
  assign dmem_we      = e_store;
  assign dmem_addr    = address;
  assign periph_req   = mem_go & in_periph;
  assign periph_we    = e_store;
  assign periph_be    = dmem_be;
  assign periph_addr  = address[11:0];
  assign periph_wdata = dmem_wdata;

  // CSR ACCESS
  assign csr_addr   = e_csr_addr;
  assign csr_access = commit & e_csr;
  assign csr_write  = e_csr_write;
  assign csr_op     = e_funct3[1:0];
  assign csr_wdata  = e_funct3[2] ? {27'd0, e_rs1} : a;

  // UNITS
  assign fma_valid  = commit & e_fma;
  assign fma_op     = e_fma_op;
  assign unit_rm    = e_use_rm ? rm : 3'd0;
  assign unit_a     = a;
  assign unit_b     = b;
  assign unit_c     = c;
  assign trig_valid = commit & e_trig;
  assign trig_op    = e_trig_op;
  assign div_valid  = commit & e_div;
  assign div_sqrt   = e_div_sqrt;

  // S2 ENTRY
  assign s2_in_valid  = commit;
  assign s2_in_write  = commit & e_write_main;
  assign s2_in_rd     = e_rd;
  assign s2_in_load   = e_load;
  assign s2_in_fma    = e_fma;
  assign s2_in_frm    = e_frm;
  assign s2_in_funct3 = e_funct3;
  assign s2_in_offset = address[1:0];
  assign s2_in_dmem   = in_dmem;
  assign s2_in_periph = in_periph;
  assign second_issue = commit & e_write_second & (e_trig | e_div);

  always_comb begin
    if (e_jal | e_jalr) begin
      s2_in_result = link;
    end else if (e_csr) begin
      s2_in_result = csr_rdata;
    end else begin
      s2_in_result = alu_result;
    end
  end

endmodule
