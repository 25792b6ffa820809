// RV32I, Zicsr and Zfinx pipeline with its register file, FP units and clock gates.
module wg_cpu #(
  parameter int NUM_BANKS = 2
) (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst_n,
  input  logic        test_enable,

  output logic        imem_clk_en,
  output logic        imem0_men,
  output logic        imem1_men,
  output logic        imem_wen,
  output logic [8:0]  imem_addr,
  output logic [31:0] imem_din,
  input  logic [31:0] imem0_q,
  input  logic [31:0] imem1_q,

  output logic        dmem_req,
  output logic        dmem_we,
  output logic [3:0]  dmem_be,
  output logic [31:0] dmem_addr,
  output logic [31:0] dmem_wdata,
  input  logic [31:0] dmem_rdata,
  output logic        dmem_next,

  output logic        periph_req,
  output logic        periph_we,
  output logic [3:0]  periph_be,
  output logic [11:0] periph_addr,
  output logic [31:0] periph_wdata,
  input  logic [31:0] periph_rdata,

  input  logic        irq,
  input  logic        hold_req,

  input  logic        halt,
  output logic        halted,
  output logic        sleeping,
  output logic [31:0] pc,
  input  logic        host_imem_req,
  input  logic        host_imem_we,
  input  logic [9:0]  host_imem_addr,
  input  logic [31:0] host_imem_wdata,
  output logic        host_imem_rvalid,
  output logic [31:0] host_imem_rdata,
  input  logic        host_tab_req,
  input  logic        host_tab_we,
  input  logic        host_tab_sel_atan,
  input  logic [7:0]  host_tab_index,
  input  logic [47:0] host_tab_wdata,
  output logic        host_tab_rvalid,
  output logic [47:0] host_tab_rdata,

  output logic        sin_clk_en,
  output logic        sin_men,
  output logic        sin_wen,
  output logic [7:0]  sin_addr,
  output logic [47:0] sin_din,
  input  logic [47:0] sin_q,
  output logic        atan_clk_en,
  output logic        atan_men,
  output logic        atan_wen,
  output logic [7:0]  atan_addr,
  output logic [47:0] atan_din,
  input  logic [47:0] atan_q
);

  // CLOCK GATES
  logic gclk;
  logic fma_clk;
  logic trig_clk;
  logic div_clk;
  logic pipe_enable;
  logic fma_enable;
  logic trig_enable;
  logic div_enable;

  wg_clock_gate u_cg_pipe (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  wg_clock_gate u_cg_fma (
    .clk         (clk),
    .enable      (fma_enable),
    .test_enable (test_enable),
    .gclk        (fma_clk)
  );

  wg_clock_gate u_cg_trig (
    .clk         (clk),
    .enable      (trig_enable),
    .test_enable (test_enable),
    .gclk        (trig_clk)
  );

  wg_clock_gate u_cg_div (
    .clk         (clk),
    .enable      (div_enable),
    .test_enable (test_enable),
    .gclk        (div_clk)
  );

  // DECODE STAGE SIGNALS
  logic        d_valid;
  logic [31:0] d_pc;
  logic [31:0] d_inst;
  logic        f2_valid;
  logic [4:0]  d_rs1;
  logic [4:0]  d_rs2;
  logic [4:0]  d_rs3;
  logic [4:0]  d_rd;
  logic        d_use_rs1;
  logic        d_use_rs2;
  logic        d_use_rs3;
  logic        d_write_main;
  logic        d_write_second;
  logic [31:0] d_imm;
  logic        d_branch;
  logic        d_jal;
  logic        d_jalr;
  logic        d_load;
  logic        d_store;
  logic        d_csr;
  logic        d_fma;
  logic        d_trig;
  logic        d_div;
  logic        d_ecall;
  logic        d_ebreak;
  logic        d_mret;
  logic        d_wfi;
  logic        d_illegal;
  logic [3:0]  d_alu_fn;
  logic        d_alu_imm;
  logic [1:0]  d_alu_a_sel;
  logic [2:0]  d_funct3;
  logic [4:0]  d_fma_op;
  logic        d_use_rm;
  logic [1:0]  d_trig_op;
  logic        d_div_sqrt;
  logic [11:0] d_csr_addr;
  logic        d_csr_write;
  logic        d_csr_fp;
  logic        d_csr_frm;
  logic        stall;
  logic [2:0]  d_fwd_a;
  logic [2:0]  d_fwd_b;
  logic [2:0]  d_fwd_c;
  logic [31:0] d_a;
  logic [31:0] d_b;
  logic [31:0] d_c;
  logic        d_go;

  // EXECUTE STAGE SIGNALS
  logic        e_valid;
  logic [31:0] e_pc;
  logic [4:0]  e_rd;
  logic        e_write_main;
  logic        e_write_second;
  logic        e_late;
  logic        e_fp;
  logic        e_fma;
  logic        e_trig;
  logic        e_div;
  logic        e_frm;
  logic        e_mem;
  logic        e_stop;
  logic        redirect;
  logic [31:0] redirect_pc;
  logic        wfi_enter;

  // LATER STAGE SIGNALS
  logic        s2_in_valid;
  logic        s2_in_write;
  logic [4:0]  s2_in_rd;
  logic [31:0] s2_in_result;
  logic        s2_in_load;
  logic        s2_in_fma;
  logic        s2_in_frm;
  logic [2:0]  s2_in_funct3;
  logic [1:0]  s2_in_offset;
  logic        s2_in_dmem;
  logic        s2_in_periph;
  logic        second_issue;
  logic [31:0] s2_result;
  logic [31:0] s3_result;
  logic [31:0] s4_result;
  logic [4:0]  s2_rd;
  logic        s2_write;
  logic        s2_late;
  logic        s2_fp;
  logic        s2_frm;
  logic [4:0]  s3_rd;
  logic        s3_write;
  logic        s3_late;
  logic        s3_fp;
  logic        s3_frm;
  logic        s4_fp;
  logic        s4_frm;
  logic        stages_busy;
  logic [31:0] pending;
  logic [7:0]  trig_track;
  logic        we1;
  logic [4:0]  wa1;
  logic [31:0] wd1;
  logic        we2;
  logic [4:0]  wa2;
  logic [31:0] wd2;
  logic        flags_valid;
  logic [4:0]  flags;

  // CSR AND UNIT SIGNALS
  logic [11:0] csr_addr;
  logic        csr_access;
  logic        csr_write;
  logic [1:0]  csr_op;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;
  logic        trap_take;
  logic [31:0] trap_cause;
  logic        mret_take;
  logic        retire;
  logic [2:0]  frm;
  logic [31:0] mtvec;
  logic [31:0] mepc;
  logic        irq_enabled;
  logic        wake;
  logic        fma_valid;
  logic [4:0]  fma_op;
  logic [2:0]  unit_rm;
  logic [31:0] unit_a;
  logic [31:0] unit_b;
  logic [31:0] unit_c;
  logic        trig_valid;
  logic [1:0]  trig_op;
  logic        div_valid;
  logic        div_sqrt;
  logic        fma_out_valid;
  logic [31:0] fma_out_result;
  logic [4:0]  fma_out_flags;
  logic        trig_out_valid;
  logic [31:0] trig_out_result;
  logic [4:0]  trig_out_flags;
  logic [4:0]  trig_out_rd;
  logic        div_busy;
  logic [4:0]  div_write_in;
  logic        div_out_valid;
  logic [31:0] div_out_result;
  logic [4:0]  div_out_flags;
  logic [4:0]  div_out_rd;

  // WFI, SLEEP AND HALT
  logic irq_q;
  logic wfi_wait;
  logic wfi_wait_next;
  logic fetch_on;
  logic drained;
  logic sleep_next;
  logic [31:0] oldest_pc;

  assign wfi_wait_next = (wfi_wait | wfi_enter) & !wake;
  assign fetch_on      = !halt & !wfi_wait & !(wfi_enter & !wake);

  assign drained = !f2_valid & !d_valid & !e_valid & !stages_busy
                 & (pending == 32'd0) & (trig_track == 8'd0) & !div_busy;

  assign sleep_next = wfi_wait & !wake & drained & !halt;
  assign halted     = halt & drained;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wfi_wait <= 1'b0;
    end else begin
      wfi_wait <= wfi_wait_next;
    end
  end

  // The pipeline clock gate and the interrupt input stay on the free clock,
  // so that an interrupt can open the gate again.
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_q       <= 1'b0;
      pipe_enable <= 1'b1;
      sleeping    <= 1'b0;
    end else begin
      irq_q       <= irq;
      pipe_enable <= !sleep_next;
      sleeping    <= sleep_next;
    end
  end

  assign pc = oldest_pc;

  // FETCH
  wg_cpu_fetch u_fetch (
    .clk              (gclk),
    .rst_n            (rst_n),
    .halt             (halt),
    .fetch_on         (fetch_on),
    .imem_on_next     (halt | !wfi_wait_next),
    .hold             (stall | e_stop),
    .redirect         (redirect),
    .redirect_pc      (redirect_pc),
    .e_valid          (e_valid),
    .e_pc             (e_pc),
    .imem_clk_en      (imem_clk_en),
    .imem0_men        (imem0_men),
    .imem1_men        (imem1_men),
    .imem_wen         (imem_wen),
    .imem_addr        (imem_addr),
    .imem_din         (imem_din),
    .imem0_q          (imem0_q),
    .imem1_q          (imem1_q),
    .d_valid          (d_valid),
    .d_pc             (d_pc),
    .d_inst           (d_inst),
    .f2_valid         (f2_valid),
    .oldest_pc        (oldest_pc),
    .host_imem_req    (host_imem_req),
    .host_imem_we     (host_imem_we),
    .host_imem_addr   (host_imem_addr),
    .host_imem_wdata  (host_imem_wdata),
    .host_imem_rvalid (host_imem_rvalid),
    .host_imem_rdata  (host_imem_rdata)
  );

  // DECODE
  wg_cpu_decode u_decode (
    .inst         (d_inst),
    .rs1          (d_rs1),
    .rs2          (d_rs2),
    .rs3          (d_rs3),
    .rd           (d_rd),
    .use_rs1      (d_use_rs1),
    .use_rs2      (d_use_rs2),
    .use_rs3      (d_use_rs3),
    .write_main   (d_write_main),
    .write_second (d_write_second),
    .imm          (d_imm),
    .is_branch    (d_branch),
    .is_jal       (d_jal),
    .is_jalr      (d_jalr),
    .is_load      (d_load),
    .is_store     (d_store),
    .is_csr       (d_csr),
    .is_fma       (d_fma),
    .is_trig      (d_trig),
    .is_div       (d_div),
    .is_ecall     (d_ecall),
    .is_ebreak    (d_ebreak),
    .is_mret      (d_mret),
    .is_wfi       (d_wfi),
    .illegal      (d_illegal),
    .alu_fn       (d_alu_fn),
    .alu_imm      (d_alu_imm),
    .alu_a_sel    (d_alu_a_sel),
    .funct3       (d_funct3),
    .fma_op       (d_fma_op),
    .use_rm       (d_use_rm),
    .trig_op      (d_trig_op),
    .div_sqrt     (d_div_sqrt),
    .csr_addr     (d_csr_addr),
    .csr_write    (d_csr_write),
    .csr_fp       (d_csr_fp),
    .csr_frm      (d_csr_frm)
  );

  // REGISTER FILE
  logic [31:0] rf_rd1;
  logic [31:0] rf_rd2;
  logic [31:0] rf_rd3;

  wg_regfile u_regfile (
    .clk (gclk),
    .ra1 (d_rs1),
    .ra2 (d_rs2),
    .ra3 (d_rs3),
    .rd1 (rf_rd1),
    .rd2 (rf_rd2),
    .rd3 (rf_rd3),
    .we1 (we1),
    .wa1 (wa1),
    .wd1 (wd1),
    .we2 (we2),
    .wa2 (wa2),
    .wd2 (wd2)
  );

  // The value written at the end of this cycle bypasses the register file.
  // Second-port results are not bypassed: their readers wait for the write.
  assign d_a = (we1 & (wa1 == d_rs1)) ? wd1 : rf_rd1;
  assign d_b = (we1 & (wa1 == d_rs2)) ? wd1 : rf_rd2;
  assign d_c = (we1 & (wa1 == d_rs3)) ? wd1 : rf_rd3;

  // HAZARD CHECK
  wg_cpu_hazard u_hazard (
    .d_valid        (d_valid),
    .rs1            (d_rs1),
    .rs2            (d_rs2),
    .rs3            (d_rs3),
    .rd             (d_rd),
    .use_rs1        (d_use_rs1),
    .use_rs2        (d_use_rs2),
    .use_rs3        (d_use_rs3),
    .write_rd       (d_write_main | d_write_second),
    .d_fp           (d_fma | d_trig | d_div),
    .d_div          (d_div),
    .d_csr_fp       (d_csr & d_csr_fp),
    .e_valid        (e_valid),
    .e_rd           (e_rd),
    .e_write_main   (e_write_main),
    .e_late         (e_late),
    .e_write_second (e_write_second),
    .e_fp           (e_fp),
    .e_div          (e_div),
    .e_frm          (e_frm),
    .s2_rd          (s2_rd),
    .s2_write       (s2_write),
    .s2_late        (s2_late),
    .s2_fp          (s2_fp),
    .s2_frm         (s2_frm),
    .s3_rd          (s3_rd),
    .s3_write       (s3_write),
    .s3_late        (s3_late),
    .s3_fp          (s3_fp),
    .s3_frm         (s3_frm),
    .s4_fp          (s4_fp),
    .s4_frm         (s4_frm),
    .pending        (pending),
    .trig_busy      (trig_track[6:0] != 7'd0),
    .div_busy       (div_busy),
    .stall          (stall),
    .fwd_a          (d_fwd_a),
    .fwd_b          (d_fwd_b),
    .fwd_c          (d_fwd_c)
  );

  assign d_go = d_valid & !stall & !e_stop & !redirect & !halt;

  // A load or store can use a bank next cycle: it is in decode, or waits in execute.
  assign dmem_next = (d_valid & (d_load | d_store)) | (e_valid & e_mem & e_stop);

  // EXECUTE
  wg_cpu_execute #(
    .NUM_BANKS (NUM_BANKS)
  ) u_execute (
    .clk            (gclk),
    .rst_n          (rst_n),
    .hold           (hold_req),
    .halt           (halt),
    .d_go           (d_go),
    .irq_enabled    (irq_enabled),
    .div_write_in   (div_write_in),
    .d_pc           (d_pc),
    .d_a            (d_a),
    .d_b            (d_b),
    .d_c            (d_c),
    .d_fwd_a        (d_fwd_a),
    .d_fwd_b        (d_fwd_b),
    .d_fwd_c        (d_fwd_c),
    .d_rs1          (d_rs1),
    .d_rd           (d_rd),
    .d_write_main   (d_write_main),
    .d_write_second (d_write_second),
    .d_imm          (d_imm),
    .d_branch       (d_branch),
    .d_jal          (d_jal),
    .d_jalr         (d_jalr),
    .d_load         (d_load),
    .d_store        (d_store),
    .d_csr          (d_csr),
    .d_fma          (d_fma),
    .d_trig         (d_trig),
    .d_div          (d_div),
    .d_ecall        (d_ecall),
    .d_ebreak       (d_ebreak),
    .d_mret         (d_mret),
    .d_wfi          (d_wfi),
    .d_illegal      (d_illegal),
    .d_alu_fn       (d_alu_fn),
    .d_alu_imm      (d_alu_imm),
    .d_alu_a_sel    (d_alu_a_sel),
    .d_funct3       (d_funct3),
    .d_fma_op       (d_fma_op),
    .d_use_rm       (d_use_rm),
    .d_trig_op      (d_trig_op),
    .d_div_sqrt     (d_div_sqrt),
    .d_csr_addr     (d_csr_addr),
    .d_csr_write    (d_csr_write),
    .d_csr_frm      (d_csr_frm),
    .s2_result      (s2_result),
    .s3_result      (s3_result),
    .s4_result      (s4_result),
    .frm            (frm),
    .mtvec          (mtvec),
    .mepc           (mepc),
    .csr_rdata      (csr_rdata),
    .csr_addr       (csr_addr),
    .csr_access     (csr_access),
    .csr_write      (csr_write),
    .csr_op         (csr_op),
    .csr_wdata      (csr_wdata),
    .trap_take      (trap_take),
    .trap_cause     (trap_cause),
    .mret_take      (mret_take),
    .retire         (retire),
    .e_valid        (e_valid),
    .e_pc           (e_pc),
    .e_rd           (e_rd),
    .e_write_main   (e_write_main),
    .e_write_second (e_write_second),
    .e_late         (e_late),
    .e_fp           (e_fp),
    .e_fma          (e_fma),
    .e_trig         (e_trig),
    .e_div          (e_div),
    .e_frm          (e_frm),
    .e_mem          (e_mem),
    .e_stop         (e_stop),
    .redirect       (redirect),
    .redirect_pc    (redirect_pc),
    .wfi_enter      (wfi_enter),
    .s2_in_valid    (s2_in_valid),
    .s2_in_write    (s2_in_write),
    .s2_in_rd       (s2_in_rd),
    .s2_in_result   (s2_in_result),
    .s2_in_load     (s2_in_load),
    .s2_in_fma      (s2_in_fma),
    .s2_in_frm      (s2_in_frm),
    .s2_in_funct3   (s2_in_funct3),
    .s2_in_offset   (s2_in_offset),
    .s2_in_dmem     (s2_in_dmem),
    .s2_in_periph   (s2_in_periph),
    .second_issue   (second_issue),
    .dmem_req       (dmem_req),
    .dmem_we        (dmem_we),
    .dmem_be        (dmem_be),
    .dmem_addr      (dmem_addr),
    .dmem_wdata     (dmem_wdata),
    .periph_req     (periph_req),
    .periph_we      (periph_we),
    .periph_be      (periph_be),
    .periph_addr    (periph_addr),
    .periph_wdata   (periph_wdata),
    .fma_valid      (fma_valid),
    .fma_op         (fma_op),
    .unit_rm        (unit_rm),
    .unit_a         (unit_a),
    .unit_b         (unit_b),
    .unit_c         (unit_c),
    .trig_valid     (trig_valid),
    .trig_op        (trig_op),
    .div_valid      (div_valid),
    .div_sqrt       (div_sqrt)
  );

  // CSRS
  wg_cpu_csr u_csr (
    .clk         (gclk),
    .rst_n       (rst_n),
    .addr        (csr_addr),
    .access      (csr_access),
    .write       (csr_write),
    .op          (csr_op),
    .wdata       (csr_wdata),
    .rdata       (csr_rdata),
    .trap_take   (trap_take),
    .trap_cause  (trap_cause),
    .trap_pc     (e_pc),
    .mret_take   (mret_take),
    .retire      (retire),
    .flags_valid (flags_valid),
    .flags       (flags),
    .irq         (irq_q),
    .frm         (frm),
    .mtvec       (mtvec),
    .mepc        (mepc),
    .irq_enabled (irq_enabled),
    .wake        (wake)
  );

  // S2 TO S4
  wg_cpu_writeback u_writeback (
    .clk             (gclk),
    .rst_n           (rst_n),
    .in_valid        (s2_in_valid),
    .in_write        (s2_in_write),
    .in_rd           (s2_in_rd),
    .in_result       (s2_in_result),
    .in_load         (s2_in_load),
    .in_fma          (s2_in_fma),
    .in_frm          (s2_in_frm),
    .in_funct3       (s2_in_funct3),
    .in_offset       (s2_in_offset),
    .in_dmem         (s2_in_dmem),
    .in_periph       (s2_in_periph),
    .second_issue    (second_issue),
    .trig_issue      (trig_valid),
    .dmem_rdata      (dmem_rdata),
    .periph_rdata    (periph_rdata),
    .fma_result      (fma_out_result),
    .fma_flags       (fma_out_flags),
    .trig_out_valid  (trig_out_valid),
    .trig_out_result (trig_out_result),
    .trig_out_flags  (trig_out_flags),
    .trig_out_rd     (trig_out_rd),
    .div_out_valid   (div_out_valid),
    .div_out_result  (div_out_result),
    .div_out_flags   (div_out_flags),
    .div_out_rd      (div_out_rd),
    .s2_result       (s2_result),
    .s3_result       (s3_result),
    .s4_result       (s4_result),
    .s2_rd           (s2_rd),
    .s2_write        (s2_write),
    .s2_late         (s2_late),
    .s2_fp           (s2_fp),
    .s2_frm          (s2_frm),
    .s3_rd           (s3_rd),
    .s3_write        (s3_write),
    .s3_late         (s3_late),
    .s3_fp           (s3_fp),
    .s3_frm          (s3_frm),
    .s4_fp           (s4_fp),
    .s4_frm          (s4_frm),
    .stages_busy     (stages_busy),
    .pending         (pending),
    .trig_track      (trig_track),
    .we1             (we1),
    .wa1             (wa1),
    .wd1             (wd1),
    .we2             (we2),
    .wa2             (wa2),
    .wd2             (wd2),
    .flags_valid     (flags_valid),
    .flags           (flags)
  );

  // FP UNITS
  wg_fma u_fma (
    .clk        (fma_clk),
    .rst_n      (rst_n),
    .in_valid   (fma_valid),
    .in_op      (fma_op),
    .in_rm      (unit_rm),
    .in_a       (unit_a),
    .in_b       (unit_b),
    .in_c       (unit_c),
    .out_valid  (fma_out_valid),
    .out_result (fma_out_result),
    .out_flags  (fma_out_flags)
  );

  wg_trig u_trig (
    .clk           (trig_clk),
    .rst_n         (rst_n),
    .in_valid      (trig_valid),
    .in_op         (trig_op),
    .in_a          (unit_a),
    .in_rd         (e_rd),
    .out_valid     (trig_out_valid),
    .out_result    (trig_out_result),
    .out_flags     (trig_out_flags),
    .out_rd        (trig_out_rd),
    .sin_clk_en    (sin_clk_en),
    .sin_men       (sin_men),
    .sin_wen       (sin_wen),
    .sin_addr      (sin_addr),
    .sin_din       (sin_din),
    .sin_q         (sin_q),
    .atan_clk_en   (atan_clk_en),
    .atan_men      (atan_men),
    .atan_wen      (atan_wen),
    .atan_addr     (atan_addr),
    .atan_din      (atan_din),
    .atan_q        (atan_q),
    .host_req      (host_tab_req),
    .host_we       (host_tab_we),
    .host_sel_atan (host_tab_sel_atan),
    .host_index    (host_tab_index),
    .host_wdata    (host_tab_wdata),
    .host_rvalid   (host_tab_rvalid),
    .host_rdata    (host_tab_rdata)
  );

  wg_div u_div (
    .clk        (div_clk),
    .rst_n      (rst_n),
    .in_valid   (div_valid),
    .in_sqrt    (div_sqrt),
    .in_rm      (unit_rm),
    .in_a       (unit_a),
    .in_b       (unit_b),
    .in_rd      (e_rd),
    .busy       (div_busy),
    .write_in   (div_write_in),
    .out_valid  (div_out_valid),
    .out_result (div_out_result),
    .out_flags  (div_out_flags),
    .out_rd     (div_out_rd)
  );

  // UNIT CLOCK ENABLES
  // Each enable is set a cycle before the unit needs an edge and stays set
  // until its last result has cleared the unit's output valid.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fma_enable  <= 1'b0;
      trig_enable <= 1'b0;
      div_enable  <= 1'b0;
    end else begin
      fma_enable  <= (d_valid & d_fma) | (e_valid & e_fma) | s2_fp | s3_fp | s4_fp;
      trig_enable <= (d_valid & d_trig) | (e_valid & e_trig) | (trig_track != 8'd0) | halt;
      div_enable  <= (d_valid & d_div) | (e_valid & e_div) | div_busy;
    end
  end

  // CHECKS
  second_port_single: assert property (@(posedge gclk) disable iff (!rst_n) !(trig_out_valid & div_out_valid));
  fma_in_step:        assert property (@(posedge gclk) disable iff (!rst_n) fma_out_valid == s4_fp);
  div_issue_idle:     assert property (@(posedge gclk) disable iff (!rst_n) !(div_valid & div_busy));

endmodule
