// Testbench for wg_tap: controller, IR capture, IDCODE, BYPASS, status and modes.
`timescale 1ns/1ps
module tb_wg_tap;

  localparam real TCK_HALF = 50.0;

  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        scan_mode;
  logic        mbist_mode;
  logic        mbist_start_toggle;
  logic [15:0] mbist_status = 16'h0000;

  int errors = 0;
  int checks = 0;
  bit bad_idcode = 1'b0;

  wg_tap dut (
    .tck                (tck),
    .trst_n             (trst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .tdo_en             (tdo_en),
    .scan_mode          (scan_mode),
    .mbist_mode         (mbist_mode),
    .mbist_start_toggle (mbist_start_toggle),
    .mbist_status       (mbist_status)
  );

  // REFERENCE CONTROLLER
  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SH_DR, EX1_DR, PAU_DR, EX2_DR, UPD_DR,
    SEL_IR, CAP_IR, SH_IR, EX1_IR, PAU_IR, EX2_IR, UPD_IR
  } model_state_e;

  model_state_e model = TLR;

  function automatic model_state_e model_next(model_state_e s, logic m);
    case (s)
      TLR:    return m ? TLR    : RTI;
      RTI:    return m ? SEL_DR : RTI;
      SEL_DR: return m ? SEL_IR : CAP_DR;
      CAP_DR: return m ? EX1_DR : SH_DR;
      SH_DR:  return m ? EX1_DR : SH_DR;
      EX1_DR: return m ? UPD_DR : PAU_DR;
      PAU_DR: return m ? EX2_DR : PAU_DR;
      EX2_DR: return m ? UPD_DR : SH_DR;
      UPD_DR: return m ? SEL_DR : RTI;
      SEL_IR: return m ? TLR    : CAP_IR;
      CAP_IR: return m ? EX1_IR : SH_IR;
      SH_IR:  return m ? EX1_IR : SH_IR;
      EX1_IR: return m ? UPD_IR : PAU_IR;
      PAU_IR: return m ? EX2_IR : PAU_IR;
      EX2_IR: return m ? UPD_IR : SH_IR;
      UPD_IR: return m ? SEL_DR : RTI;
      default: return TLR;
    endcase
  endfunction

  task automatic check(bit ok, string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // ONE TCK PERIOD
  // Inputs change after the falling edge and tdo is sampled just before the
  // rising edge, as a tester would. tdo_en must then follow the shift states.
  task automatic clock(input logic m, input logic d, output logic sampled);
    tms = m;
    tdi = d;
    #(TCK_HALF - 1.0);
    sampled = tdo;
    check(tdo_en == (model == SH_DR || model == SH_IR),
          $sformatf("tdo_en %0b in state %s", tdo_en, model.name()));
    #1.0;
    tck = 1'b1;
    if (trst_n) model = model_next(model, m);
    #TCK_HALF;
    tck = 1'b0;
    #1.0;
  endtask

  task automatic step(input logic m);
    logic unused;
    clock(m, 1'b0, unused);
  endtask

  task automatic reset_by_tms;
    repeat (5) step(1'b1);
    check(model == TLR, "model not in Test-Logic-Reset");
    step(1'b0);
  endtask

  // SCANS
  // Both start and end in Run-Test/Idle, and shift LSB first.
  task automatic scan_ir(input logic [3:0] value, output logic [3:0] captured);
    logic b;
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, value[i], b);
      captured[i] = b;
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic scan_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    logic b;
    captured = '0;
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, value[i], b);
      captured[i] = b;
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic load_ir(input logic [3:0] value);
    logic [3:0] captured;
    scan_ir(value, captured);
    check(captured == 4'b0001, $sformatf("IR captured %b", captured));
  endtask

  logic [63:0] captured;
  logic [3:0]  ir_captured;
  logic [31:0] expected_id;
  logic        toggle_before;

  initial begin
    if ($test$plusargs("bad_idcode")) bad_idcode = 1'b1;
    expected_id = bad_idcode ? 32'h0A57_0003 : 32'h0A57_0001;

    // POWER-UP WITH TRST_N LOW
    #10;
    check(tdo_en == 1'b0 && scan_mode == 1'b0 && mbist_mode == 1'b0, "outputs during trst_n");
    repeat (2) step(1'b1);
    trst_n = 1'b1;
    model  = TLR;
    step(1'b0);

    // IDCODE AFTER RESET
    scan_dr(32, 64'h0, captured);
    check(captured[31:0] == expected_id, $sformatf("IDCODE read %08h", captured[31:0]));

    // IDCODE FOLLOWED BY TDI
    scan_dr(40, 64'h3C, captured);
    check(captured[31:0] == expected_id && captured[39:32] == 8'h3C,
          $sformatf("IDCODE 40-bit read %010h", captured[39:0]));

    // IR CAPTURE AND BYPASS
    scan_ir(4'b1111, ir_captured);
    check(ir_captured == 4'b0001, $sformatf("IR capture %b", ir_captured));
    scan_dr(16, 64'hB38F, captured);
    check(captured[0] == 1'b0 && captured[15:1] == 15'(16'hB38F),
          $sformatf("BYPASS read %04h", captured[15:0]));

    // UNUSED CODES ACT AS BYPASS
    for (int code = 0; code < 16; code++) begin
      if (code == 1 || code == 6) continue;
      load_ir(4'(code));
      scan_dr(8, 64'h5B, captured);
      check(captured[7:0] == 8'hB6, $sformatf("code %04b is not a 1-bit register (%02h)", code, captured[7:0]));
      check(scan_mode == (code == 4), $sformatf("scan_mode %0b for code %04b", scan_mode, code));
      check(mbist_mode == (code == 5), $sformatf("mbist_mode %0b for code %04b", mbist_mode, code));
    end

    // PAUSE-DR KEEPS THE SHIFT
    load_ir(4'b0001);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < 8; i++) begin
      logic b;
      clock(i == 7, 1'b0, b);
      captured[i] = b;
    end
    step(1'b0);
    step(1'b0);
    step(1'b1);
    step(1'b0);
    for (int i = 8; i < 32; i++) begin
      logic b;
      clock(i == 31, 1'b0, b);
      captured[i] = b;
    end
    step(1'b1);
    step(1'b0);
    check(captured[31:0] == expected_id, $sformatf("IDCODE through Pause-DR %08h", captured[31:0]));

    // MBIST_STATUS
    mbist_status = 16'hA5C3;
    load_ir(4'b0110);
    scan_dr(16, 64'h0, captured);
    check(captured[15:0] == 16'hA5C3, $sformatf("MBIST_STATUS read %04h", captured[15:0]));
    mbist_status = 16'h0001;
    scan_dr(20, 64'h9, captured);
    check(captured[15:0] == 16'h0001 && captured[19:16] == 4'h9,
          $sformatf("MBIST_STATUS 20-bit read %05h", captured[19:0]));

    // MBIST START TOGGLE
    toggle_before = mbist_start_toggle;
    load_ir(4'b0101);
    check(mbist_start_toggle == ~toggle_before && mbist_mode, "toggle on first MBIST");
    load_ir(4'b0101);
    check(mbist_start_toggle == toggle_before && mbist_mode, "toggle on repeated MBIST");
    load_ir(4'b0110);
    check(mbist_start_toggle == toggle_before && !mbist_mode, "toggle held on MBIST_STATUS");

    // TEST-LOGIC-RESET CLEARS THE MODES
    load_ir(4'b0100);
    check(scan_mode, "scan_mode set");
    reset_by_tms();
    check(!scan_mode && !mbist_mode, "modes after Test-Logic-Reset");
    scan_dr(32, 64'h0, captured);
    check(captured[31:0] == expected_id, "IDCODE after Test-Logic-Reset");

    // TRST_N IS ASYNCHRONOUS
    load_ir(4'b0101);
    check(mbist_mode, "mbist_mode set");
    #20;
    trst_n = 1'b0;
    #5;
    check(!mbist_mode && !scan_mode && !tdo_en, "modes cleared by trst_n without a clock");
    check(dut.ir == 4'b0001, "IR reset to IDCODE by trst_n");
    #20;
    trst_n = 1'b1;
    model  = TLR;
    step(1'b0);
    scan_dr(32, 64'h0, captured);
    check(captured[31:0] == expected_id, "IDCODE after trst_n");

    // TRST_N DURING A SHIFT
    load_ir(4'b0100);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    step(1'b0);
    trst_n = 1'b0;
    #5;
    check(!tdo_en && !scan_mode, "shift abandoned by trst_n");
    #20;
    trst_n = 1'b1;
    model  = TLR;
    step(1'b0);

    $display("tb_wg_tap: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS tb_wg_tap");
    else $display("FAIL tb_wg_tap");
    $finish;
  end

endmodule
