// Stages S2 to S4, load alignment, both register-file write ports and the pending-write vector.
module wg_cpu_writeback (
  input  logic        clk,
  input  logic        rst_n,

  // S2 entry from execute
  input  logic        in_valid,
  input  logic        in_write,
  input  logic [4:0]  in_rd,
  input  logic [31:0] in_result,
  input  logic        in_load,
  input  logic        in_fma,
  input  logic        in_frm,
  input  logic [2:0]  in_funct3,
  input  logic [1:0]  in_offset,
  input  logic        in_dmem,
  input  logic        in_periph,
  input  logic        second_issue,
  input  logic        trig_issue,

  // load data, valid in S3
  input  logic [31:0] dmem_rdata,
  input  logic [31:0] periph_rdata,

  // unit results
  input  logic [31:0] fma_result,
  input  logic [4:0]  fma_flags,
  input  logic        trig_out_valid,
  input  logic [31:0] trig_out_result,
  input  logic [4:0]  trig_out_flags,
  input  logic [4:0]  trig_out_rd,
  input  logic        div_out_valid,
  input  logic [31:0] div_out_result,
  input  logic [4:0]  div_out_flags,
  input  logic [4:0]  div_out_rd,

  // forwarding and hazard state
  output logic [31:0] s2_result,
  output logic [31:0] s3_result,
  output logic [31:0] s4_result,
  output logic [4:0]  s2_rd,
  output logic        s2_write,
  output logic        s2_late,
  output logic        s2_fp,
  output logic        s2_frm,
  output logic [4:0]  s3_rd,
  output logic        s3_write,
  output logic        s3_late,
  output logic        s3_fp,
  output logic        s3_frm,
  output logic        s4_fp,
  output logic        s4_frm,
  output logic        stages_busy,    // anything in S2, S3 or S4
  output logic [31:0] pending,
  output logic [7:0]  trig_track,     // trig operations in flight, by age

  // register file
  output logic        we1,
  output logic [4:0]  wa1,
  output logic [31:0] wd1,
  output logic        we2,
  output logic [4:0]  wa2,
  output logic [31:0] wd2,

  // FP flags
  output logic        flags_valid,
  output logic [4:0]  flags
);

  logic        s2_valid;
  logic        s2_load;
  logic        s2_fma;
  logic [2:0]  s2_funct3;
  logic [1:0]  s2_offset;
  logic        s2_dmem;
  logic        s2_periph;
  logic        s3_valid;
  logic        s3_load;
  logic        s3_fma;
  logic [2:0]  s3_funct3;
  logic [1:0]  s3_offset;
  logic        s3_dmem;
  logic        s3_periph;
  logic        s4_valid;
  logic        s4_write;
  logic [4:0]  s4_rd;
  logic        s4_fma;
  logic [31:0] load_data;

  // STAGE VALIDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_write <= 1'b0;
      s2_fma   <= 1'b0;
      s2_frm   <= 1'b0;
      s3_valid <= 1'b0;
      s3_write <= 1'b0;
      s3_fma   <= 1'b0;
      s3_frm   <= 1'b0;
      s4_valid <= 1'b0;
      s4_write <= 1'b0;
      s4_fma   <= 1'b0;
      s4_frm   <= 1'b0;
    end else begin
      s2_valid <= in_valid;
      s2_write <= in_valid & in_write;
      s2_fma   <= in_valid & in_fma;
      s2_frm   <= in_valid & in_frm;
      s3_valid <= s2_valid;
      s3_write <= s2_write;
      s3_fma   <= s2_fma;
      s3_frm   <= s2_frm;
      s4_valid <= s3_valid;
      s4_write <= s3_write;
      s4_fma   <= s3_fma;
      s4_frm   <= s3_frm;
    end
  end

  // STAGE DATA
  always_ff @(posedge clk) begin
    if (in_valid) begin
      s2_rd     <= in_rd;
      s2_result <= in_result;
      s2_load   <= in_load;
      s2_funct3 <= in_funct3;
      s2_offset <= in_offset;
      s2_dmem   <= in_dmem;
      s2_periph <= in_periph;
    end
    if (s2_valid) begin
      s3_rd     <= s2_rd;
      s3_result <= s2_result;
      s3_load   <= s2_load;
      s3_funct3 <= s2_funct3;
      s3_offset <= s2_offset;
      s3_dmem   <= s2_dmem;
      s3_periph <= s2_periph;
    end
    if (s3_valid) begin
      s4_rd     <= s3_rd;
      s4_result <= s3_load ? load_data : s3_result;
    end
  end

  assign s2_late     = s2_load | s2_fma;
  assign s2_fp       = s2_fma;
  assign s3_late     = s3_fma;
  assign s3_fp       = s3_fma;
  assign s4_fp       = s4_fma;
  assign stages_busy = s2_valid | s3_valid | s4_valid;

  // LOAD ALIGNMENT
  logic [31:0] load_word;
  logic [31:0] load_shifted;

  assign load_word    = s3_dmem ? dmem_rdata : (s3_periph ? periph_rdata : 32'd0);
  assign load_shifted = load_word >> {s3_offset, 3'd0};

  always_comb begin
    case (s3_funct3)
      3'd0:    load_data = {{24{load_shifted[7]}}, load_shifted[7:0]};
      3'd1:    load_data = {{16{load_shifted[15]}}, load_shifted[15:0]};
      3'd4:    load_data = {24'd0, load_shifted[7:0]};
      3'd5:    load_data = {16'd0, load_shifted[15:0]};
      default: load_data = load_word;
    endcase
  end

  // MAIN PORT
  assign we1 = s4_write;
  assign wa1 = s4_rd;
  assign wd1 = s4_fma ? fma_result : s4_result;

  // SECOND PORT
  // The trig operation waits in execute when its slot would meet the divider's.
  assign we2 = trig_out_valid | div_out_valid;
  assign wa2 = trig_out_valid ? trig_out_rd : div_out_rd;
  assign wd2 = trig_out_valid ? trig_out_result : div_out_result;

  // PENDING WRITES
  logic [31:0] pending_set;
  logic [31:0] pending_clear;

  assign pending_set   = second_issue ? (32'd1 << in_rd) : 32'd0;
  assign pending_clear = ((trig_out_valid ? 32'd1 : 32'd0) << trig_out_rd)
                       | ((div_out_valid ? 32'd1 : 32'd0) << div_out_rd);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending    <= 32'd0;
      trig_track <= 8'd0;
    end else begin
      pending    <= ((pending & ~pending_clear) | pending_set) & ~32'd1;
      trig_track <= {trig_track[6:0], trig_issue};
    end
  end

  // FLAGS
  assign flags_valid = (s4_valid & s4_fma) | trig_out_valid | div_out_valid;
  assign flags       = ({5{s4_valid & s4_fma}} & fma_flags)
                     | ({5{trig_out_valid}} & trig_out_flags)
                     | ({5{div_out_valid}} & div_out_flags);

endmodule
