// Motor I/O: peripheral registers, trips, PWM, encoders and the ADC master.
module wg_motor_io (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        req,
  input  logic        we,
  input  logic [3:0]  be,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        host_req,
  input  logic        host_we,
  input  logic [9:0]  host_word,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic        host_hold,     // holds the core's next access for a waiting host
  output logic        host_rvalid,
  output logic [31:0] host_rdata,
  input  logic [31:0] mailbox_in,
  input  logic        mailbox_event,
  output logic [31:0] mailbox_out,
  output logic        irq_core,
  output logic        irq_pin,
  output logic        fault_n,
  output logic        drv_en,
  input  logic        outputs_off,
  input  logic        quiet,         // the core reset follows in one cycle
  output logic [23:0] pwm,
  input  logic [3:0]  trip_n,
  input  logic [3:0]  enc_a,
  input  logic [3:0]  enc_b,
  input  logic        pwm_sync,
  output logic        adc_sclk,
  output logic        adc_cs_n,
  input  logic [4:0]  adc_sdo,
  output logic        adc_req,
  output logic [10:0] adc_index,
  output logic [31:0] adc_wdata,
  input  logic        adc_ack
);

  // Word addresses (byte offset / 4)
  localparam logic [9:0] IRQ_PENDING = 10'h000;
  localparam logic [9:0] IRQ_ENABLE = 10'h001;
  localparam logic [9:0] HOST_IRQ = 10'h002;
  localparam logic [9:0] MAILBOX_IN = 10'h003;
  localparam logic [9:0] MAILBOX_OUT = 10'h004;
  localparam logic [9:0] FAULT_STATUS = 10'h005;
  localparam logic [9:0] DRV_CTRL = 10'h006;
  localparam logic [9:0] INPUTS = 10'h007;
  localparam logic [9:0] PWM_PERIOD = 10'h040;
  localparam logic [9:0] PWM_CTRL = 10'h041;
  localparam logic [9:0] PWM_DEADTIME = 10'h042;
  localparam logic [9:0] PWM_COUNT = 10'h043;
  localparam logic [9:0] QEI_ERR = 10'h084;
  localparam logic [9:0] ADC_CTRL = 10'h0C0;
  localparam logic [9:0] ADC_DEST = 10'h0C1;
  localparam logic [9:0] ADC_STATUS = 10'h0C2;

  // ASYNCHRONOUS INPUTS

  // trip_n is inverted ahead of its synchronizer so that the reset value of
  // the synchronizer means no trip.
  logic [3:0] trip_now;
  logic       sync_level;
  logic       sync_last;
  logic [1:0] settle;

  wg_sync #(.WIDTH(4)) u_trip_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~trip_n),
    .q     (trip_now)
  );

  wg_sync #(.WIDTH(1)) u_pwm_sync_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pwm_sync),
    .q     (sync_level)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sync_last <= 1'b0;
    end else if (sync_last != sync_level) begin
      sync_last <= sync_level;
    end

  // Encoder synchronizers show pin levels from the third cycle after reset.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      settle <= 2'd0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end

  // ACCESS SELECT

  // A host access is taken in a cycle without a core access, so the two are
  // applied in the order they reach the register file. After WAIT_LIMIT
  // refusals the core's next access is held for one cycle, which bounds the
  // host's wait to WAIT_LIMIT + 1 cycles.
  localparam int WAIT_LIMIT = 8;

  logic        host_take;
  logic        access;
  logic        access_we;
  logic [3:0]  access_be;
  logic [9:0]  access_word;
  logic [31:0] access_data;
  logic        write;
  logic [3:0]  write_lanes;

  assign host_take = host_req & ~req;
  assign host_ack = host_take;

  logic [2:0] host_wait;
  logic       host_refused;

  assign host_refused = host_req & req;
  assign host_hold = host_refused & (host_wait == 3'(WAIT_LIMIT - 1));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      host_wait <= 3'd0;
    end else if (!host_refused || host_hold) begin
      host_wait <= 3'd0;
    end else begin
      host_wait <= host_wait + 3'd1;
    end
  assign access = req | host_take;
  assign access_we = req ? we : host_we;
  assign access_be = req ? be : 4'hF;
  assign access_word = req ? addr[11:2] : host_word;
  assign access_data = req ? wdata : host_wdata;
  assign write = access & access_we;
  assign write_lanes = write ? access_be : 4'h0;

  function automatic logic [3:0] lanes_of(input logic [9:0] word);
    lanes_of = (access_word == word) ? write_lanes : 4'h0;
  endfunction

  function automatic logic lane_of(input logic [9:0] word, input logic [1:0] lane);
    lane_of = (access_word == word) & write_lanes[lane];
  endfunction

  // SYSTEM REGISTERS
  logic [3:0]  irq_pending;
  logic [3:0]  irq_enable;
  logic        host_irq;
  logic [3:0]  fault_status;
  logic        drv_ctrl;
  logic [3:0]  irq_set;
  logic [3:0]  irq_clear;
  logic [3:0]  fault_clear;
  logic        pwm_wrap;
  logic        adc_done;

  assign irq_set = {mailbox_event, |(trip_now & ~fault_status), adc_done, pwm_wrap};
  assign irq_clear = lane_of(IRQ_PENDING, 0) ? access_data[3:0] : 4'h0;
  assign fault_clear = lane_of(FAULT_STATUS, 0) ? access_data[3:0] : 4'h0;

  // A set in the cycle of a write-1-to-clear wins.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      irq_pending <= 4'd0;
    end else if ((irq_set | irq_clear) != 4'd0) begin
      irq_pending <= (irq_pending & ~irq_clear) | irq_set;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fault_status <= 4'd0;
    end else if ((trip_now | fault_clear) != 4'd0) begin
      fault_status <= (fault_status & ~fault_clear) | trip_now;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      irq_enable <= 4'd0;
      host_irq <= 1'b0;
      drv_ctrl <= 1'b0;
    end else begin
      if (lane_of(IRQ_ENABLE, 0)) irq_enable <= access_data[3:0];
      if (lane_of(HOST_IRQ, 0) & ~quiet) host_irq <= access_data[0];
      if (lane_of(DRV_CTRL, 0)) drv_ctrl <= access_data[0];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mailbox_out <= 32'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_of(MAILBOX_OUT, 2'(lane))) mailbox_out[8*lane +: 8] <= access_data[8*lane +: 8];
      end
    end

  assign irq_core = |(irq_pending & irq_enable);
  assign irq_pin = host_irq;

  // DRIVER ENABLE AND FAULT PINS
  // fault_n and irq keep their level in the cycle before a test-mode reset,
  // so that the reset cannot end a level that began at the same clk edge.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fault_n <= 1'b1;
      drv_en <= 1'b0;
    end else begin
      if (!quiet) fault_n <= ~|fault_status;
      drv_en <= drv_ctrl & ~|fault_status & ~outputs_off;
    end

  // PWM REGISTERS
  logic [11:0]  pwm_period;
  logic [3:0]   axis_enable;
  logic         sync_enable;
  logic [7:0]   deadtime;
  logic [143:0] duty;
  logic [11:0]  pwm_count;
  logic [3:0]   allow;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pwm_period <= 12'd2874;
      axis_enable <= 4'd0;
      sync_enable <= 1'b0;
      deadtime <= 8'd23;
    end else begin
      if (lane_of(PWM_PERIOD, 0)) pwm_period[7:0] <= access_data[7:0];
      if (lane_of(PWM_PERIOD, 1)) pwm_period[11:8] <= access_data[11:8];
      if (lane_of(PWM_CTRL, 0)) axis_enable <= access_data[3:0];
      if (lane_of(PWM_CTRL, 1)) sync_enable <= access_data[8];
      if (lane_of(PWM_DEADTIME, 0)) deadtime <= access_data[7:0];
    end

  // Duty words 0x50 + 4n + p, p = 0..2
  for (genvar phase = 0; phase < 12; phase++) begin : g_duty
    localparam logic [9:0] WORD = 10'h050 + 10'(4 * (phase / 3) + phase % 3);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        duty[12*phase +: 12] <= 12'd0;
      end else begin
        if (lane_of(WORD, 0)) duty[12*phase +: 8] <= access_data[7:0];
        if (lane_of(WORD, 1)) duty[12*phase + 8 +: 4] <= access_data[11:8];
      end
  end

  // Trips act through the synchronizer output directly, ahead of the latch,
  // so the outputs are low three cycles after the pin.
  assign allow = axis_enable & ~fault_status & ~trip_now & {4{drv_en & ~outputs_off}};

  wg_pwm u_pwm (
    .clk      (clk),
    .rst_n    (rst_n),
    .period   (pwm_period),
    .deadtime (deadtime),
    .duty     (duty),
    .restart  (sync_enable & sync_level & ~sync_last),
    .allow    (allow),
    .pwm      (pwm),
    .count    (pwm_count),
    .wrap     (pwm_wrap)
  );

  // ENCODERS
  logic [31:0] position [4];
  logic [7:0]  qei_errors [4];

  for (genvar axis = 0; axis < 4; axis++) begin : g_qei
    wg_qei u_qei (
      .clk          (clk),
      .rst_n        (rst_n),
      .enc_a        (enc_a[axis]),
      .enc_b        (enc_b[axis]),
      .inputs_valid (settle == 2'd3),
      .set_lanes    (lanes_of(10'h080 + 10'(axis))),
      .set_value    (access_data),
      .error_clear  (lane_of(QEI_ERR, 2'(axis))),
      .position     (position[axis]),
      .errors       (qei_errors[axis])
    );
  end

  // ADC
  logic        adc_auto;
  logic [10:0] adc_dest;
  logic        adc_busy;
  logic [15:0] adc_frames;
  logic        adc_start;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      adc_auto <= 1'b0;
      adc_dest <= 11'd0;
    end else begin
      if (lane_of(ADC_CTRL, 0)) adc_auto <= access_data[0];
      if (lane_of(ADC_DEST, 0)) adc_dest[7:0] <= access_data[7:0];
      if (lane_of(ADC_DEST, 1)) adc_dest[10:8] <= access_data[10:8];
    end

  assign adc_start = (adc_auto & pwm_wrap) | (lane_of(ADC_CTRL, 0) & access_data[1]);

  wg_adc u_adc (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (adc_start),
    .quiet     (quiet),
    .dest      (adc_dest),
    .adc_sclk  (adc_sclk),
    .adc_cs_n  (adc_cs_n),
    .adc_sdo   (adc_sdo),
    .adc_req   (adc_req),
    .adc_index (adc_index),
    .adc_wdata (adc_wdata),
    .adc_ack   (adc_ack),
    .busy      (adc_busy),
    .done      (adc_done),
    .frames    (adc_frames)
  );

  // READ PIPELINE

  // The word is registered at the end of the access cycle and the data one
  // cycle later, so rdata is valid two cycles after the request.
  logic        read_valid;
  logic        read_host;
  logic [9:0]  read_word;
  logic [31:0] read_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_host <= 1'b0;
      read_word <= 10'd0;
    end else begin
      read_valid <= access & ~access_we;
      if (access & ~access_we) begin
        read_host <= host_take;
        read_word <= access_word;
      end
    end

  always_comb begin
    read_data = 32'd0;
    case (read_word)
      IRQ_PENDING:  read_data = {28'd0, irq_pending};
      IRQ_ENABLE:   read_data = {28'd0, irq_enable};
      HOST_IRQ:     read_data = {31'd0, host_irq};
      MAILBOX_IN:   read_data = mailbox_in;
      MAILBOX_OUT:  read_data = mailbox_out;
      FAULT_STATUS: read_data = {28'd0, fault_status};
      DRV_CTRL:     read_data = {31'd0, drv_ctrl};
      INPUTS:       read_data = {24'd0, trip_now, 3'd0, sync_level};
      PWM_PERIOD:   read_data = {20'd0, pwm_period};
      PWM_CTRL:     read_data = {23'd0, sync_enable, 4'd0, axis_enable};
      PWM_DEADTIME: read_data = {24'd0, deadtime};
      PWM_COUNT:    read_data = {20'd0, pwm_count};
      QEI_ERR:      read_data = {qei_errors[3], qei_errors[2], qei_errors[1], qei_errors[0]};
      ADC_DEST:     read_data = {21'd0, adc_dest};
      ADC_CTRL:     read_data = {31'd0, adc_auto};
      ADC_STATUS:   read_data = {15'd0, adc_busy, adc_frames};
      default: begin
        if (read_word[9:4] == 6'h05 && read_word[1:0] != 2'd3) begin
          read_data = {20'd0, duty[12 * (3 * int'(read_word[3:2]) + int'(read_word[1:0])) +: 12]};
        end else if (read_word[9:2] == 8'h20) begin
          read_data = position[read_word[1:0]];
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rdata <= 32'd0;
      host_rvalid <= 1'b0;
    end else begin
      host_rvalid <= read_valid & read_host;
      if (read_valid) rdata <= read_data;
    end

  assign host_rdata = rdata;

endmodule
