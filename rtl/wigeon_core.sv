// Core side of the chip: pipeline, memories, motor I/O, host port and test logic.
module wigeon_core #(
  parameter int NUM_BANKS = 2
) (
  input  logic        root_clk,
  input  logic        rst_n,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,
  output logic        adc_sclk,
  output logic        adc_cs_n,
  input  logic [4:0]  adc_sdo,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        scan_en,
  input  logic        pwm_sync,
  output logic        irq,
  output logic        fault_n,
  output logic        drv_en,
  input  logic [3:0]  enc_a,
  input  logic [3:0]  enc_b,
  input  logic [3:0]  trip_n,
  output logic [23:0] pwm
);

  localparam int MACROS = NUM_BANKS + 4;

  // TEST ACCESS PORT
  logic        scan_mode;
  logic        mbist_mode;
  logic        mbist_start_toggle;
  logic [15:0] mbist_status;

  wg_tap u_tap (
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

  // The TAP's flops are off the scan chains, so scan_mode is steady for the
  // whole test and serves as the test enable of every clock gate.
  logic test_enable;

  assign test_enable = scan_mode;

  // FREE-RUNNING CLOCK
  // The logic that runs in idle takes clk through a gate whose enable is tied
  // high. It is then one gate below root_clk like every other flop, so the
  // clock tree needs no delay chain in front of any gate.
  logic clk;

  wg_clock_gate u_cg_free (
    .clk         (root_clk),
    .enable      (1'b1),
    .test_enable (test_enable),
    .gclk        (clk)
  );

  // SCAN_MODE ON CLK
  // The reset muxes, the output hold and the quiet cycles follow SCAN_MODE
  // through a synchronizer and two more stages on clk, so that the resets
  // switch only at clk edges. SCAN_MODE ends alike by Update-IR and by
  // trst_n, which clears it in the TAP: these flops follow at clk edges. They
  // are cleared only where trst_n and rst_n are low together, at power-up, so
  // that neither a TCK edge nor a trst_n pulse in the mode, nor rst_n pulsed
  // during a scan test, changes a pin between clk edges. The two later stages
  // are kit cells kept off the chains.
  logic scan_select;
  logic scan_bypass;
  logic scan_request;
  logic scan_clear_n;

  assign scan_clear_n = rst_n | trst_n;

  wg_sync u_scan_select_sync (
    .clk   (clk),
    .rst_n (scan_clear_n),
    .d     (scan_mode),
    .q     (scan_select)
  );

  (* keep *) sg13g2_dfrbpq_1 u_scan_bypass (
    .CLK     (clk),
    .RESET_B (scan_clear_n),
    .D       (scan_select),
    .Q       (scan_bypass)
  );

  (* keep *) sg13g2_dfrbpq_1 u_scan_request (
    .CLK     (clk),
    .RESET_B (scan_clear_n),
    .D       (scan_bypass),
    .Q       (scan_request)
  );

  // RESETS
  // The system reset serves the BIST sequencer, and the core reset also
  // follows MBIST. Where SCAN_MODE begins or ends, the outputs keep their
  // levels for one cycle and both resets are asserted at the next clk edge.
  // From the cycle after that, both follow the rst_n pin for the rest of the
  // mode, so the core runs while scan_en is low. After the mode they are
  // released through their synchronizers. A mux switches only while its
  // synchronizer holds its reset, so neither reset tree sees a hazard.
  logic sys_rst_request_n;
  logic sys_rst_sync_n;
  logic sys_rst_n;
  logic core_rst_request_n;
  logic core_rst_sync_n;
  logic core_rst_n;
  logic reset_bypass;
  logic mbist_hold;
  logic scan_quiet;

  assign reset_bypass = scan_bypass & scan_request;
  assign scan_quiet = scan_select ^ scan_bypass;

  assign sys_rst_request_n = rst_n & ~scan_bypass & ~scan_request;

  wg_reset_sync u_sys_rst_sync (
    .clk        (clk),
    .rst_n      (sys_rst_request_n),
    .rst_sync_n (sys_rst_sync_n)
  );

  assign sys_rst_n = reset_bypass ? rst_n : sys_rst_sync_n;

  // MBIST takes the core reset one cycle after it holds the outputs, so that
  // no output flop is reset in the cycle it changes (a runt on the pin).
  logic mbist_hold_late;

  always_ff @(posedge clk or negedge trst_n)
    if (!trst_n) begin
      mbist_hold_late <= 1'b0;
    end else begin
      mbist_hold_late <= mbist_hold;
    end

  assign core_rst_request_n = rst_n & ~scan_bypass & ~scan_request & ~mbist_hold_late;

  wg_reset_sync u_core_rst_sync (
    .clk        (clk),
    .rst_n      (core_rst_request_n),
    .rst_sync_n (core_rst_sync_n)
  );

  assign core_rst_n = reset_bypass ? rst_n : core_rst_sync_n;

  // MEMORY BIST CONTROL
  // The start detection and the MBIST level are cleared where the TAP's side
  // is, by trst_n, so that rst_n neither starts a run nor releases the core
  // while MBIST is current. The sequencer is cleared by the system reset,
  // which the end of SCAN_MODE asserts at about the clk edge where a start
  // from the same TCK edge is detected, and which rst_n may hold. A detected
  // start is therefore kept in a flop of the detection's side until the
  // sequencer takes it (active) or MBIST stops being current. Scanned values
  // start no run: the pending start is cleared two clk edges after the TAP
  // leaves MBIST, and the end of SCAN_MODE resets the sequencer at the third.
  logic       mbist_mode_sync;
  logic       mbist_toggle_sync;
  logic       mbist_toggle_late;
  logic       mbist_toggle_seen;
  logic       mbist_start;
  logic       mbist_start_pending;
  logic       mbist_active;

  wg_sync #(.WIDTH(2)) u_mbist_sync (
    .clk   (clk),
    .rst_n (trst_n),
    .d     ({mbist_mode, mbist_start_toggle}),
    .q     ({mbist_mode_sync, mbist_toggle_sync})
  );

  always_ff @(posedge clk or negedge trst_n) begin
    if (!trst_n) begin
      mbist_toggle_late <= 1'b0;
      mbist_toggle_seen <= 1'b0;
    end else begin
      mbist_toggle_late <= mbist_toggle_sync;
      mbist_toggle_seen <= mbist_toggle_late;
    end
  end

  // trst_n clears the toggle and the mode level together, and that must not
  // start a run. The toggle takes one flop more than the level, so its change
  // is never seen before the level it came with.
  always_ff @(posedge clk or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start_pending <= 1'b0;
    end else if ((mbist_toggle_late ^ mbist_toggle_seen) & mbist_mode_sync) begin
      mbist_start_pending <= 1'b1;
    end else if (mbist_active | ~mbist_mode_sync) begin
      mbist_start_pending <= 1'b0;
    end
  end

  assign mbist_start = mbist_start_pending & mbist_mode_sync;

  assign mbist_hold = mbist_mode_sync | mbist_active;

  logic [MACROS-1:0]    bist_en;
  logic [MACROS-1:0]    bist_men;
  logic [MACROS-1:0]    bist_wen;
  logic [MACROS*9-1:0]  bist_addr;
  logic [MACROS*48-1:0] bist_din;
  logic [MACROS*48-1:0] bist_q;

  wg_mbist #(.NUM_BANKS(NUM_BANKS)) u_mbist (
    .clk       (clk),
    .rst_n     (sys_rst_n),
    .start     (mbist_start),
    .active    (mbist_active),
    .status    (mbist_status),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_q    (bist_q)
  );

  // PIPELINE
  logic        imem_clk_en;
  logic        imem0_men;
  logic        imem1_men;
  logic        imem_wen;
  logic [8:0]  imem_addr;
  logic [31:0] imem_din;
  logic [31:0] imem0_q;
  logic [31:0] imem1_q;
  logic        dmem_req;
  logic        dmem_we;
  logic [3:0]  dmem_be;
  logic [31:0] dmem_addr;
  logic [31:0] dmem_wdata;
  logic [31:0] dmem_rdata;
  logic        dmem_next;
  logic        periph_req;
  logic        periph_we;
  logic [3:0]  periph_be;
  logic [11:0] periph_addr;
  logic [31:0] periph_wdata;
  logic [31:0] periph_rdata;
  logic        irq_core;
  logic        hold_req;
  logic        periph_hold;
  logic        halt;
  logic        halted;
  logic        sleeping;
  logic [31:0] pc;
  logic        host_imem_req;
  logic        host_imem_we;
  logic [9:0]  host_imem_addr;
  logic [31:0] host_imem_wdata;
  logic        host_imem_rvalid;
  logic [31:0] host_imem_rdata;
  logic        host_tab_req;
  logic        host_tab_we;
  logic        host_tab_sel_atan;
  logic [7:0]  host_tab_index;
  logic [47:0] host_tab_wdata;
  logic        host_tab_rvalid;
  logic [47:0] host_tab_rdata;
  logic        sin_clk_en;
  logic        sin_men;
  logic        sin_wen;
  logic [7:0]  sin_addr;
  logic [47:0] sin_din;
  logic [47:0] sin_q;
  logic        atan_clk_en;
  logic        atan_men;
  logic        atan_wen;
  logic [7:0]  atan_addr;
  logic [47:0] atan_din;
  logic [47:0] atan_q;

  wg_cpu #(.NUM_BANKS(NUM_BANKS)) u_cpu (
    .clk               (root_clk),
    .free_clk          (clk),
    .rst_n             (core_rst_n),
    .test_enable       (test_enable),
    .imem_clk_en       (imem_clk_en),
    .imem0_men         (imem0_men),
    .imem1_men         (imem1_men),
    .imem_wen          (imem_wen),
    .imem_addr         (imem_addr),
    .imem_din          (imem_din),
    .imem0_q           (imem0_q),
    .imem1_q           (imem1_q),
    .dmem_req          (dmem_req),
    .dmem_we           (dmem_we),
    .dmem_be           (dmem_be),
    .dmem_addr         (dmem_addr),
    .dmem_wdata        (dmem_wdata),
    .dmem_rdata        (dmem_rdata),
    .dmem_next         (dmem_next),
    .periph_req        (periph_req),
    .periph_we         (periph_we),
    .periph_be         (periph_be),
    .periph_addr       (periph_addr),
    .periph_wdata      (periph_wdata),
    .periph_rdata      (periph_rdata),
    .irq               (irq_core),
    .hold_req          (hold_req),
    .halt              (halt),
    .halted            (halted),
    .sleeping          (sleeping),
    .pc                (pc),
    .host_imem_req     (host_imem_req),
    .host_imem_we      (host_imem_we),
    .host_imem_addr    (host_imem_addr),
    .host_imem_wdata   (host_imem_wdata),
    .host_imem_rvalid  (host_imem_rvalid),
    .host_imem_rdata   (host_imem_rdata),
    .host_tab_req      (host_tab_req),
    .host_tab_we       (host_tab_we),
    .host_tab_sel_atan (host_tab_sel_atan),
    .host_tab_index    (host_tab_index),
    .host_tab_wdata    (host_tab_wdata),
    .host_tab_rvalid   (host_tab_rvalid),
    .host_tab_rdata    (host_tab_rdata),
    .sin_clk_en        (sin_clk_en),
    .sin_men           (sin_men),
    .sin_wen           (sin_wen),
    .sin_addr          (sin_addr),
    .sin_din           (sin_din),
    .sin_q             (sin_q),
    .atan_clk_en       (atan_clk_en),
    .atan_men          (atan_men),
    .atan_wen          (atan_wen),
    .atan_addr         (atan_addr),
    .atan_din          (atan_din),
    .atan_q            (atan_q)
  );

  // PROGRAM MEMORY
  // The BIST slots run 0 imem0, 1 imem1, 2 sintab, 3 atantab, then the banks.
  // BIST keeps the macro clocks running through its own enable.
  wg_sram_512x32 u_imem0 (
    .clk         (root_clk),
    .rst_n       (sys_rst_n),
    .clk_en      (imem_clk_en | bist_en[0]),
    .test_enable (test_enable),
    .men         (imem0_men),
    .wen         (imem_wen),
    .addr        (imem_addr),
    .din         (imem_din),
    .q           (imem0_q),
    .bist_en     (bist_en[0]),
    .bist_men    (bist_men[0]),
    .bist_wen    (bist_wen[0]),
    .bist_addr   (bist_addr[8:0]),
    .bist_din    (bist_din[31:0])
  );

  wg_sram_512x32 u_imem1 (
    .clk         (root_clk),
    .rst_n       (sys_rst_n),
    .clk_en      (imem_clk_en | bist_en[1]),
    .test_enable (test_enable),
    .men         (imem1_men),
    .wen         (imem_wen),
    .addr        (imem_addr),
    .din         (imem_din),
    .q           (imem1_q),
    .bist_en     (bist_en[1]),
    .bist_men    (bist_men[1]),
    .bist_wen    (bist_wen[1]),
    .bist_addr   (bist_addr[17:9]),
    .bist_din    (bist_din[79:48])
  );

  assign bist_q[47:0]  = {16'd0, imem0_q};
  assign bist_q[95:48] = {16'd0, imem1_q};

  // COEFFICIENT TABLES
  wg_sram_256x48 u_sintab (
    .clk         (root_clk),
    .rst_n       (sys_rst_n),
    .clk_en      (sin_clk_en | bist_en[2]),
    .test_enable (test_enable),
    .men         (sin_men),
    .wen         (sin_wen),
    .addr        (sin_addr),
    .din         (sin_din),
    .q           (sin_q),
    .bist_en     (bist_en[2]),
    .bist_men    (bist_men[2]),
    .bist_wen    (bist_wen[2]),
    .bist_addr   (bist_addr[25:18]),
    .bist_din    (bist_din[143:96])
  );

  wg_sram_256x48 u_atantab (
    .clk         (root_clk),
    .rst_n       (sys_rst_n),
    .clk_en      (atan_clk_en | bist_en[3]),
    .test_enable (test_enable),
    .men         (atan_men),
    .wen         (atan_wen),
    .addr        (atan_addr),
    .din         (atan_din),
    .q           (atan_q),
    .bist_en     (bist_en[3]),
    .bist_men    (bist_men[3]),
    .bist_wen    (bist_wen[3]),
    .bist_addr   (bist_addr[34:27]),
    .bist_din    (bist_din[191:144])
  );

  assign bist_q[143:96]  = sin_q;
  assign bist_q[191:144] = atan_q;

  // DATA MEMORY
  logic                      adc_req;
  logic [10:0]               adc_index;
  logic [31:0]               adc_wdata;
  logic                      adc_ack;
  logic                      host_dmem_req;
  logic                      host_dmem_we;
  logic [10:0]               host_dmem_index;
  logic [31:0]               host_dmem_wdata;
  logic                      host_dmem_ack;
  logic                      host_dmem_rvalid;
  logic [31:0]               host_dmem_rdata;
  logic [NUM_BANKS-1:0]      bank_clk_en;
  logic [NUM_BANKS-1:0]      bank_men;
  logic [NUM_BANKS-1:0]      bank_wen;
  logic [NUM_BANKS*4-1:0]    bank_be;
  logic [NUM_BANKS*8-1:0]    bank_addr;
  logic [NUM_BANKS*32-1:0]   bank_din;
  logic [NUM_BANKS*32-1:0]   bank_q;

  wg_bank_arb #(.NUM_BANKS(NUM_BANKS)) u_bank_arb (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .lsu_req     (dmem_req),
    .lsu_we      (dmem_we),
    .lsu_be      (dmem_be),
    .lsu_addr    (dmem_addr),
    .lsu_wdata   (dmem_wdata),
    .lsu_rdata   (dmem_rdata),
    .lsu_next    (dmem_next),
    .adc_req     (adc_req),
    .adc_index   (adc_index),
    .adc_wdata   (adc_wdata),
    .adc_ack     (adc_ack),
    .host_req    (host_dmem_req),
    .host_we     (host_dmem_we),
    .host_index  (host_dmem_index),
    .host_wdata  (host_dmem_wdata),
    .host_ack    (host_dmem_ack),
    .host_rvalid (host_dmem_rvalid),
    .host_rdata  (host_dmem_rdata),
    .bist_active (mbist_hold),
    .periph_hold (periph_hold),
    .hold_req    (hold_req),
    .bank_clk_en (bank_clk_en),
    .bank_men    (bank_men),
    .bank_wen    (bank_wen),
    .bank_be     (bank_be),
    .bank_addr   (bank_addr),
    .bank_din    (bank_din),
    .bank_q      (bank_q)
  );

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_dmem
    localparam int SLOT = bank + 4;

    wg_sram_256x32 u_dmem (
      .clk         (root_clk),
      .rst_n       (sys_rst_n),
      .clk_en      (bank_clk_en[bank] | bist_en[SLOT]),
      .test_enable (test_enable),
      .men         (bank_men[bank]),
      .wen         (bank_wen[bank]),
      .be          (bank_be[bank*4 +: 4]),
      .addr        (bank_addr[bank*8 +: 8]),
      .din         (bank_din[bank*32 +: 32]),
      .q           (bank_q[bank*32 +: 32]),
      .bist_en     (bist_en[SLOT]),
      .bist_men    (bist_men[SLOT]),
      .bist_wen    (bist_wen[SLOT]),
      .bist_addr   (bist_addr[SLOT*9 +: 8]),
      .bist_din    (bist_din[SLOT*48 +: 32])
    );

    assign bist_q[SLOT*48 +: 48] = {16'd0, bank_q[bank*32 +: 32]};
  end

  // MOTOR I/O
  logic        host_periph_req;
  logic        host_periph_we;
  logic [9:0]  host_periph_word;
  logic [31:0] host_periph_wdata;
  logic        host_periph_ack;
  logic        host_periph_rvalid;
  logic [31:0] host_periph_rdata;
  logic [31:0] mailbox_in;
  logic        mailbox_event;
  logic [31:0] mailbox_out;
  logic [23:0] pwm_function;
  logic        drv_en_function;
  logic        adc_cs_n_function;
  logic        outputs_off;

  assign outputs_off = scan_select | mbist_hold;

  wg_motor_io u_motor_io (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .req           (periph_req),
    .we            (periph_we),
    .be            (periph_be),
    .addr          (periph_addr),
    .wdata         (periph_wdata),
    .rdata         (periph_rdata),
    .host_req      (host_periph_req),
    .host_we       (host_periph_we),
    .host_word     (host_periph_word),
    .host_wdata    (host_periph_wdata),
    .host_ack      (host_periph_ack),
    .host_hold     (periph_hold),
    .host_rvalid   (host_periph_rvalid),
    .host_rdata    (host_periph_rdata),
    .mailbox_in    (mailbox_in),
    .mailbox_event (mailbox_event),
    .mailbox_out   (mailbox_out),
    .irq_core      (irq_core),
    .irq_pin       (irq),
    .fault_n       (fault_n),
    .drv_en        (drv_en_function),
    .outputs_off   (outputs_off),
    .quiet         (mbist_hold | scan_quiet),
    .pwm           (pwm_function),
    .trip_n        (trip_n),
    .enc_a         (enc_a),
    .enc_b         (enc_b),
    .pwm_sync      (pwm_sync),
    .adc_sclk      (adc_sclk),
    .adc_cs_n      (adc_cs_n_function),
    .adc_sdo       (adc_sdo),
    .adc_req       (adc_req),
    .adc_index     (adc_index),
    .adc_wdata     (adc_wdata),
    .adc_ack       (adc_ack)
  );

  // SCAN PORTS
  // Chains enter on the encoder pins and leave on the high-side outputs of
  // phases U and V. The buffers are the hooks that the stitching step drives
  // from the last flop of each chain, so in the RTL their inputs are low.
  //
  // Each pin takes its chain through one more flop on clk, cleared with the
  // SCAN_MODE stages, which passes the chain only while the reset bypass is
  // on and holds 0 otherwise. Where SCAN_MODE ends, the reset bypass falls a
  // clk edge before the select, and the system reset then clears the chain's
  // last flop between clk edges; the stage keeps the pin until the next clk
  // edge, where stage and select both fall. Where SCAN_MODE begins, the stage
  // holds 0 at the edge on which the select rises, so the select never
  // changes together with its data. A chain shows one more stage at its pin.
  // The stages are kit cells, because synthesis merges equal registers, and
  // they are kept off the chains.
  localparam int SCAN_CHAINS = 8;

  logic [SCAN_CHAINS-1:0] scan_out;
  logic [SCAN_CHAINS-1:0] scan_out_gated;
  logic [SCAN_CHAINS-1:0] scan_out_held;

  assign scan_out_gated = scan_out & {SCAN_CHAINS{reset_bypass}};

  for (genvar chain = 0; chain < SCAN_CHAINS; chain++) begin : g_scan_out
    (* keep *) sg13g2_buf_1 u_scan_out (
      .A (1'b0),
      .X (scan_out[chain])
    );

    (* keep *) sg13g2_dfrbpq_1 u_stage (
      .CLK     (clk),
      .RESET_B (scan_clear_n),
      .D       (scan_out_gated[chain]),
      .Q       (scan_out_held[chain])
    );
  end

  // The pins change over to the chains on a clk edge, from scan_request. The
  // core runs in SCAN_MODE with scan_en low, so a pin switched by the TCK edge
  // would pass a chain end that changes at the next clk edge, a runt.
  // scan_request rises two clk edges after scan_select, one after the core
  // reset has taken every PWM pin low, so no scan pin carries a chain end
  // while the other switch of its half-bridge still follows the PWM; and it
  // falls two edges after scan_select, while the pins are still held.

  // The output flops sit on the chains, so the pins are held inactive while
  // they shift, which keeps both switches of a half-bridge off. The hold
  // follows the core reset and not SCAN_MODE, because SCAN_MODE falls before
  // the core reset has set the output flops and the pins would pass scanned
  // values for a moment. Only the high sides of phases U and V carry scan data.
  //
  // Each axis takes the hold from a flop of its own, placed with the axis's
  // output flops beside its pads. One synchronizer output spread over every
  // PWM pad arrived up to 1.5 ns after the output flops and set the axes'
  // matching. The flops are kit cells, because synthesis merges equal
  // registers. Like the synchronizer, they are kept off the chains.
  logic [3:0] pwm_hold_n;

  for (genvar axis = 0; axis < 4; axis++) begin : g_pwm_hold
    (* keep *) sg13g2_dfrbpq_1 u_hold (
      .CLK     (clk),
      .RESET_B (core_rst_sync_n),
      .D       (1'b1),
      .Q       (pwm_hold_n[axis])
    );
  end

  always_comb begin
    for (int axis = 0; axis < 4; axis++) begin
      pwm[6*axis +: 6] = pwm_function[6*axis +: 6] & {6{pwm_hold_n[axis]}};
    end
    if (scan_request) begin
      pwm[0]  = scan_out_held[0];
      pwm[2]  = scan_out_held[1];
      pwm[6]  = scan_out_held[2];
      pwm[8]  = scan_out_held[3];
      pwm[12] = scan_out_held[4];
      pwm[14] = scan_out_held[5];
      pwm[18] = scan_out_held[6];
      pwm[20] = scan_out_held[7];
    end
  end

  assign drv_en = drv_en_function & core_rst_sync_n;
  assign adc_cs_n = adc_cs_n_function | ~core_rst_sync_n;

  // HOST PORT
  logic        spi_clk;
  logic        req_toggle;
  logic        req_we;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] rsp_rdata;
  logic [5:0]  host_status;

  // SPI flops take clk in SCAN_MODE, so every chain shifts on one clock.
  wg_clock_mux u_spi_clock_mux (
    .clk0   (spi_sck),
    .clk1   (root_clk),
    .select (scan_mode),
    .clk    (spi_clk)
  );

  // Each status bit leaves the core clock from a flop of its own, so that every
  // first synchronizer stage on the SPI side sees one clean signal.
  always_ff @(posedge clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      host_status <= '0;
    end else begin
      host_status <= {core_rst_n, scan_mode | mbist_hold, mbist_active, ~fault_n, sleeping, halted};
    end
  end

  wg_spi_target u_spi_target (
    .sck        (spi_clk),
    .cs_n       (spi_cs_n),
    .core_rst_n (core_rst_n),
    .mosi       (spi_mosi),
    .miso       (spi_miso),
    .miso_en    (spi_miso_en),
    .req_toggle (req_toggle),
    .req_we     (req_we),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .rsp_rdata  (rsp_rdata),
    .status     (host_status)
  );

  wg_host_port #(.NUM_BANKS(NUM_BANKS)) u_host_port (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .req_toggle    (req_toggle),
    .req_we        (req_we),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack_toggle    (ack_toggle),
    .rsp_rdata     (rsp_rdata),
    .halt          (halt),
    .halted        (halted),
    .sleeping      (sleeping),
    .pc            (pc),
    .bist_active   (mbist_hold),
    .fault         (~fault_n),
    .imem_req      (host_imem_req),
    .imem_we       (host_imem_we),
    .imem_addr     (host_imem_addr),
    .imem_wdata    (host_imem_wdata),
    .imem_rvalid   (host_imem_rvalid),
    .imem_rdata    (host_imem_rdata),
    .tab_req       (host_tab_req),
    .tab_we        (host_tab_we),
    .tab_sel_atan  (host_tab_sel_atan),
    .tab_index     (host_tab_index),
    .tab_wdata     (host_tab_wdata),
    .tab_rvalid    (host_tab_rvalid),
    .tab_rdata     (host_tab_rdata),
    .dmem_req      (host_dmem_req),
    .dmem_we       (host_dmem_we),
    .dmem_index    (host_dmem_index),
    .dmem_wdata    (host_dmem_wdata),
    .dmem_ack      (host_dmem_ack),
    .dmem_rvalid   (host_dmem_rvalid),
    .dmem_rdata    (host_dmem_rdata),
    .periph_req    (host_periph_req),
    .periph_we     (host_periph_we),
    .periph_word   (host_periph_word),
    .periph_wdata  (host_periph_wdata),
    .periph_ack    (host_periph_ack),
    .periph_rvalid (host_periph_rvalid),
    .periph_rdata  (host_periph_rdata),
    .mailbox_in    (mailbox_in),
    .mailbox_event (mailbox_event),
    .mailbox_out   (mailbox_out)
  );

endmodule
