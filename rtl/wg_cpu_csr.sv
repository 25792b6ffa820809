// Machine-mode CSRs, trap entry and return, counters and FP flags.
module wg_cpu_csr (
  input  logic        clk,
  input  logic        rst_n,

  // access from execute
  input  logic [11:0] addr,
  input  logic        access,
  input  logic        write,
  input  logic [1:0]  op,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  // traps
  input  logic        trap_take,
  input  logic [31:0] trap_cause,
  input  logic [31:0] trap_pc,
  input  logic        mret_take,
  input  logic        retire,

  // FP flags from S4 and the second port
  input  logic        flags_valid,
  input  logic [4:0]  flags,

  input  logic        irq,
  output logic [2:0]  frm,
  output logic [31:0] mtvec,
  output logic [31:0] mepc,
  output logic        irq_enabled,    // taken between instructions
  output logic        wake            // ends a WFI
);

  logic        mstatus_mie;
  logic        mstatus_mpie;
  logic        mie_meie;
  logic [31:0] mscratch;
  logic [31:0] mcause;
  logic [4:0]  fflags;
  logic [63:0] mcycle;
  logic [63:0] minstret;
  logic [29:0] mtvec_base;
  logic [29:0] mepc_word;

  assign mtvec = {mtvec_base, 2'b00};
  assign mepc  = {mepc_word, 2'b00};

  assign wake        = irq & mie_meie;
  assign irq_enabled = wake & mstatus_mie;

  // READ
  always_comb begin
    case (addr)
      12'h001:          rdata = {27'd0, fflags};
      12'h002:          rdata = {29'd0, frm};
      12'h003:          rdata = {24'd0, frm, fflags};
      12'h300:          rdata = {19'd0, 2'b11, 3'd0, mstatus_mpie, 3'd0, mstatus_mie, 3'd0};
      12'h301:          rdata = 32'h4000_0100;
      12'h304:          rdata = {20'd0, mie_meie, 11'd0};
      12'h305:          rdata = mtvec;
      12'h340:          rdata = mscratch;
      12'h341:          rdata = mepc;
      12'h342:          rdata = mcause;
      12'h344:          rdata = {20'd0, irq, 11'd0};
      12'hB00, 12'hC00: rdata = mcycle[31:0];
      12'hB80, 12'hC80: rdata = mcycle[63:32];
      12'hB02, 12'hC02: rdata = minstret[31:0];
      12'hB82, 12'hC82: rdata = minstret[63:32];
      default:          rdata = 32'd0;
    endcase
  end

  // WRITE VALUE
  logic [31:0] value;
  logic        update;

  always_comb begin
    case (op)
      2'd2:    value = rdata | wdata;
      2'd3:    value = rdata & ~wdata;
      default: value = wdata;
    endcase
  end

  assign update = access & write;

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mstatus_mie  <= 1'b0;
      mstatus_mpie <= 1'b0;
      mie_meie     <= 1'b0;
      mtvec_base   <= 30'd0;
      mepc_word    <= 30'd0;
      mcause       <= 32'd0;
      mscratch     <= 32'd0;
      frm          <= 3'd0;
      fflags       <= 5'd0;
    end else begin
      if (trap_take) begin
        mepc_word    <= trap_pc[31:2];
        mcause       <= trap_cause;
        mstatus_mpie <= mstatus_mie;
        mstatus_mie  <= 1'b0;
      end else if (mret_take) begin
        mstatus_mie  <= mstatus_mpie;
        mstatus_mpie <= 1'b1;
      end else if (update) begin
        case (addr)
          12'h300: begin
            mstatus_mie  <= value[3];
            mstatus_mpie <= value[7];
          end
          12'h304: mie_meie   <= value[11];
          12'h305: mtvec_base <= value[31:2];
          12'h340: mscratch   <= value;
          12'h341: mepc_word  <= value[31:2];
          12'h342: mcause     <= value;
          12'h002: frm        <= value[2:0];
          12'h003: frm        <= value[7:5];
          default: ;
        endcase
      end

      // The hazard check keeps flag writes and CSR access to fflags apart.
      if (update & (addr == 12'h001)) begin
        fflags <= value[4:0];
      end else if (update & (addr == 12'h003)) begin
        fflags <= value[4:0];
      end else if (flags_valid) begin
        fflags <= fflags | flags;
      end
    end
  end

  // COUNTERS
  // Each half has its own incrementer, and the upper half takes its carry
  // from an AND of the lower half, so no 64-bit carry chain is built.
  logic cycle_carry;
  logic instret_carry;

  assign cycle_carry   = &mcycle[31:0];
  assign instret_carry = &minstret[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mcycle   <= 64'd0;
      minstret <= 64'd0;
    end else begin
      if (update & (addr == 12'hB00)) begin
        mcycle[31:0] <= value;
      end else begin
        mcycle[31:0] <= mcycle[31:0] + 32'd1;
      end

      if (update & (addr == 12'hB80)) begin
        mcycle[63:32] <= value;
      end else if (cycle_carry & !(update & (addr == 12'hB00))) begin
        mcycle[63:32] <= mcycle[63:32] + 32'd1;
      end

      if (update & (addr == 12'hB02)) begin
        minstret[31:0] <= value;
      end else if (retire) begin
        minstret[31:0] <= minstret[31:0] + 32'd1;
      end

      if (update & (addr == 12'hB82)) begin
        minstret[63:32] <= value;
      end else if (retire & instret_carry & !(update & (addr == 12'hB02))) begin
        minstret[63:32] <= minstret[63:32] + 32'd1;
      end
    end
  end

endmodule
