// Decode-stage stall and forwarding selection, from registered pipeline state only.
module wg_cpu_hazard (
  // decode
  input  logic        d_valid,
  input  logic [4:0]  rs1,
  input  logic [4:0]  rs2,
  input  logic [4:0]  rs3,
  input  logic [4:0]  rd,
  input  logic        use_rs1,
  input  logic        use_rs2,
  input  logic        use_rs3,
  input  logic        write_rd,       // either port
  input  logic        d_fp,           // FMA, trig or divider operation
  input  logic        d_div,
  input  logic        d_csr_fp,       // CSR access to fflags, frm or fcsr

  // execute
  input  logic        e_valid,
  input  logic [4:0]  e_rd,
  input  logic        e_write_main,
  input  logic        e_late,         // load or FMA: not forwardable from S2
  input  logic        e_write_second,
  input  logic        e_fp,
  input  logic        e_div,
  input  logic        e_frm,

  // S2, S3, S4 (qualified by their valid bits)
  input  logic [4:0]  s2_rd,
  input  logic        s2_write,
  input  logic        s2_late,        // load or FMA: not forwardable from S3
  input  logic        s2_fp,
  input  logic        s2_frm,
  input  logic [4:0]  s3_rd,
  input  logic        s3_write,
  input  logic        s3_late,        // FMA: not forwardable from S4
  input  logic        s3_fp,
  input  logic        s3_frm,
  input  logic        s4_fp,
  input  logic        s4_frm,

  // second-port units
  input  logic [31:0] pending,
  input  logic        trig_busy,
  input  logic        div_busy,

  output logic        stall,
  output logic [2:0]  fwd_a,          // one-hot {S4, S3, S2} for execute
  output logic [2:0]  fwd_b,
  output logic [2:0]  fwd_c
);

  // SOURCE MATCHES
  logic [2:0] hit_e;
  logic [2:0] hit_s2;
  logic [2:0] hit_s3;
  logic [2:0] hit_pending;
  logic [2:0] source_used;
  logic [4:0] sources [3];

  assign sources[0]  = rs1;
  assign sources[1]  = rs2;
  assign sources[2]  = rs3;
  assign source_used = {use_rs3, use_rs2, use_rs1};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      hit_e[i]       = source_used[i] & e_valid & (sources[i] == e_rd) & (e_write_main | e_write_second);
      hit_s2[i]      = source_used[i] & s2_write & (sources[i] == s2_rd);
      hit_s3[i]      = source_used[i] & s3_write & (sources[i] == s3_rd);
      hit_pending[i] = source_used[i] & pending[sources[i]];
    end
  end

  // STALL TERMS
  logic late_source;
  logic second_port;
  logic div_wait;
  logic flag_wait;
  logic mode_wait;
  logic fp_in_flight;

  // A source that a load or FMA operation will produce waits until the value
  // sits in a forwarding register. Trig and divide results are read from the
  // register file after their write.
  assign late_source = (|hit_e & e_late) | (|hit_e & e_write_second)
                     | (|hit_s2 & s2_late) | (|hit_s3 & s3_late);

  // Sources and rd against every outstanding second-port write.
  assign second_port = |hit_pending
                     | (write_rd & pending[rd])
                     | (write_rd & e_valid & e_write_second & (rd == e_rd));

  assign div_wait     = d_div & ((e_valid & e_div) | div_busy);
  assign fp_in_flight = (e_valid & e_fp) | s2_fp | s3_fp | s4_fp | trig_busy | div_busy;
  assign flag_wait    = d_csr_fp & fp_in_flight;
  assign mode_wait    = d_fp & ((e_valid & e_frm) | s2_frm | s3_frm | s4_frm);

  assign stall = d_valid & (late_source | second_port | div_wait | flag_wait | mode_wait);

  // FORWARDING
  // The youngest producer wins. Its result will be in S2, S3 or S4 when the
  // consumer is in execute.
  always_comb begin
    fwd_a = 3'd0;
    fwd_b = 3'd0;
    fwd_c = 3'd0;
    if (hit_e[0] & e_write_main) fwd_a = 3'b001;
    else if (hit_s2[0])          fwd_a = 3'b010;
    else if (hit_s3[0])          fwd_a = 3'b100;
    if (hit_e[1] & e_write_main) fwd_b = 3'b001;
    else if (hit_s2[1])          fwd_b = 3'b010;
    else if (hit_s3[1])          fwd_b = 3'b100;
    if (hit_e[2] & e_write_main) fwd_c = 3'b001;
    else if (hit_s2[2])          fwd_c = 3'b010;
    else if (hit_s3[2])          fwd_c = 3'b100;
  end

endmodule
