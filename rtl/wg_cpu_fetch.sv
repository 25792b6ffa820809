// Fetch stages F1 and F2, the decode instruction register and host access to program memory.
module wg_cpu_fetch (
  input  logic        clk,
  input  logic        rst_n,

  // control
  input  logic        halt,
  input  logic        fetch_on,       // fetch this cycle (not waiting in WFI, not halted)
  input  logic        imem_on_next,   // program memory clock needed next cycle
  input  logic        hold,           // F1, F2 and D keep their contents
  input  logic        redirect,
  input  logic [31:0] redirect_pc,
  input  logic        e_valid,
  input  logic [31:0] e_pc,

  // program memory
  output logic        imem_clk_en,
  output logic        imem0_men,
  output logic        imem1_men,
  output logic        imem_wen,
  output logic [8:0]  imem_addr,
  output logic [31:0] imem_din,
  input  logic [31:0] imem0_q,
  input  logic [31:0] imem1_q,

  // decode stage
  output logic        d_valid,
  output logic [31:0] d_pc,
  output logic [31:0] d_inst,
  output logic        f2_valid,
  output logic [31:0] oldest_pc,      // next instruction to execute

  // host
  input  logic        host_imem_req,
  input  logic        host_imem_we,
  input  logic [9:0]  host_imem_addr,
  input  logic [31:0] host_imem_wdata,
  output logic        host_imem_rvalid,
  output logic [31:0] host_imem_rdata
);

  logic [31:0] f2_pc;
  logic [31:0] next_pc;
  logic [31:0] held_inst;
  logic        d_from_held;
  logic        d_bank;

  // NEXT PC
  // The oldest instruction's PC is reloaded during a halt, so that fetch
  // restarts there once the halt is released.
  always_comb begin
    if (halt) begin
      next_pc = oldest_pc;
    end else if (redirect) begin
      next_pc = redirect_pc;
    end else if (f2_valid & !hold) begin
      next_pc = f2_pc + 32'd4;
    end else begin
      next_pc = f2_pc;
    end
  end

  assign oldest_pc = e_valid ? e_pc : (d_valid ? d_pc : f2_pc);

  // PROGRAM MEMORY PINS
  // The halt flop selects the host; the host port issues requests only while halted.
  assign imem_addr = halt ? host_imem_addr[8:0] : next_pc[10:2];
  assign imem0_men = halt ? (host_imem_req & !host_imem_addr[9]) : (fetch_on & !next_pc[11]);
  assign imem1_men = halt ? (host_imem_req & host_imem_addr[9]) : (fetch_on & next_pc[11]);
  assign imem_wen  = halt & host_imem_we;
  assign imem_din  = host_imem_wdata;

  // F2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_pc       <= 32'd0;
      f2_valid    <= 1'b0;
      imem_clk_en <= 1'b1;
    end else begin
      f2_pc       <= next_pc;
      f2_valid    <= fetch_on;
      imem_clk_en <= imem_on_next;
    end
  end

  // D
  // Both capture registers reload every cycle, so an instruction that waits
  // in D keeps its word in held_inst. F2 waits by fetching its own PC again.
  assign d_inst = d_from_held ? held_inst : (d_bank ? imem1_q : imem0_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid     <= 1'b0;
      d_pc        <= 32'd0;
      d_bank      <= 1'b0;
      d_from_held <= 1'b0;
    end else if (halt | redirect) begin
      d_valid     <= 1'b0;
      d_from_held <= 1'b0;
    end else if (!hold) begin
      d_valid     <= f2_valid;
      d_pc        <= f2_pc;
      d_bank      <= f2_pc[11];
      d_from_held <= 1'b0;
    end else begin
      d_from_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      held_inst <= d_inst;
    end
  end

  // HOST READ RETURN
  logic [1:0] host_read;
  logic [1:0] host_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read <= 2'd0;
      host_bank <= 2'd0;
    end else begin
      host_read <= {host_read[0], halt & host_imem_req & !host_imem_we};
      host_bank <= {host_bank[0], host_imem_addr[9]};
    end
  end

  assign host_imem_rvalid = host_read[1];
  assign host_imem_rdata  = host_bank[1] ? imem1_q : imem0_q;

endmodule
