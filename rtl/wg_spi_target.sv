// SPI target of the host port, clocked by spi_sck.
module wg_spi_target (
  input  logic        sck,
  input  logic        cs_n,
  input  logic        core_rst_n,
  input  logic        mosi,
  output logic        miso,
  output logic        miso_en,
  output logic        req_toggle,
  output logic        req_we,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] rsp_rdata,
  input  logic [5:0]  status
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ = 8'h03;

  // RESETS

  // The frame logic is held in reset while cs_n is high. The request hold
  // registers are not, because cs_n can rise about 25 ns after the last bit,
  // long before the core has taken the word. They are cleared by the complete
  // core reset instead, released on SCK so the release is synchronous here.
  logic frame_rst_n;
  logic hold_rst_n;

  assign frame_rst_n = ~cs_n;

  wg_reset_sync u_hold_reset (
    .clk        (sck),
    .rst_n      (core_rst_n),
    .rst_sync_n (hold_rst_n)
  );

  // CROSSINGS FROM CLK

  // TEST and MBIST are high only while the core is held in reset, so the
  // status levels are synchronized without a reset. READY has its own
  // synchronizer on the hold reset, which drops it at once when a core reset
  // begins.
  logic [3:0] status_sync;   // {TEST, MBIST, FAULT, WFI}
  logic       ready_sync;
  logic       ack_sync;
  logic       ready;

  wg_sync #(.WIDTH(4)) u_status_sync (
    .clk   (sck),
    .rst_n (1'b1),
    .d     (status[4:1]),
    .q     (status_sync)
  );

  wg_sync #(.WIDTH(1)) u_ready_sync (
    .clk   (sck),
    .rst_n (hold_rst_n),
    .d     (status[5]),
    .q     (ready_sync)
  );

  wg_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (sck),
    .rst_n (hold_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // A core reset that begins after spi_cs_n falls strikes the frame, which
  // then stays not ready to its end; a reset already under way when
  // spi_cs_n falls does not, and READY in the status byte judges that frame.
  // Both flops are the kit's flop with set and reset, set first, with D = Q,
  // so a release of either pin close to an SCK edge leaves Q as it is.
  // up_pending is set while spi_cs_n is high and cleared once the frame has
  // seen the core out of reset; struck is cleared while spi_cs_n is high and
  // set when the core reset is active after up_pending has cleared. When the
  // reset ends, core_rst_n rises before up_pending falls, so struck's set pin
  // does not pulse.
  logic up_pending;
  logic struck;
  logic core_rst;
  logic struck_set_n;

  assign core_rst = ~core_rst_n;
  assign struck_set_n = up_pending | core_rst_n;

  (* keep *) sg13g2_sdfbbp_1 u_up_pending (
    .CLK     (sck),
    .D       (up_pending),
    .SCD     (1'b0),
    .SCE     (1'b0),
    .SET_B   (frame_rst_n),
    .RESET_B (core_rst),
    .Q       (up_pending),
    .Q_N     ()
  );

  (* keep *) sg13g2_sdfbbp_1 u_frame_struck (
    .CLK     (sck),
    .D       (struck),
    .SCD     (1'b0),
    .SCE     (1'b0),
    .SET_B   (struck_set_n),
    .RESET_B (frame_rst_n),
    .Q       (struck),
    .Q_N     ()
  );

  assign ready = ready_sync & ~struck;

  // HALTED goes out at the second SCK edge, when the synchronizer still holds
  // the previous frame's sample. It is launched instead from a single stage
  // that samples at the first edge, which leaves a whole SCK period to settle.
  logic halted_sample;

  always_ff @(posedge sck) begin
    halted_sample <= status[0];
  end

  // FRAME POSITION
  logic [4:0]  bit_count;    // rising edges seen in the header, then within each 32-bit slot
  logic        data_phase;
  logic [30:0] shift;
  logic [31:0] shift_in;
  logic        command_end;
  logic        status_end;
  logic        header_end;
  logic        word_end;
  logic        read_load;

  assign shift_in = {shift, mosi};
  assign status_end = ~data_phase & (bit_count == 5'd6);
  assign command_end = ~data_phase & (bit_count == 5'd7);
  assign header_end = ~data_phase & (bit_count == 5'd23);
  assign word_end = data_phase & (bit_count == 5'd31);

  always_ff @(posedge sck or negedge frame_rst_n)
    if (!frame_rst_n) begin
      bit_count <= 5'd0;
      data_phase <= 1'b0;
    end else begin
      if (header_end) begin
        bit_count <= 5'd0;
        data_phase <= 1'b1;
      end else begin
        bit_count <= bit_count + 5'd1;
      end
    end

  // COMMAND AND ADDRESS
  logic        cmd_write;
  logic        cmd_read;
  logic [15:0] word_addr;
  logic [15:0] next_addr;
  logic        frame_ready;  // READY at bit 8 and ever since

  assign next_addr = word_addr + 16'd1;

  // Read data words start 8 bits after the address, so a read slot is the
  // write slot shifted by 8 edges.
  assign read_load = data_phase & cmd_read & (bit_count == 5'd7);

  always_ff @(posedge sck or negedge frame_rst_n)
    if (!frame_rst_n) begin
      cmd_write <= 1'b0;
      cmd_read <= 1'b0;
    end else if (command_end) begin
      cmd_write <= shift_in[7:0] == CMD_WRITE;
      cmd_read <= shift_in[7:0] == CMD_READ;
    end

  always_ff @(posedge sck or negedge frame_rst_n)
    if (!frame_rst_n) begin
      word_addr <= 16'd0;
    end else if (header_end) begin
      word_addr <= shift_in[15:0];
    end else if ((word_end & cmd_write) | read_load) begin
      word_addr <= next_addr;
    end

  // READY stays 0 from a core reset to the end of the frame, so a frame that
  // a reset strikes issues nothing more.
  always_ff @(posedge sck or negedge frame_rst_n)
    if (!frame_rst_n) begin
      frame_ready <= 1'b0;
    end else if (status_end | ~ready) begin
      frame_ready <= status_end & ready;
    end

  // REQUESTS
  logic outstanding;
  logic can_issue;
  logic issue_write;
  logic issue_read;
  logic read_issued;
  logic read_valid;

  assign outstanding = req_toggle ^ ack_sync;
  assign can_issue = frame_ready & ready & ~outstanding;
  assign issue_write = word_end & cmd_write & can_issue;
  assign issue_read = cmd_read & (header_end | read_load) & can_issue;

  always_ff @(posedge sck or negedge frame_rst_n)
    if (!frame_rst_n) begin
      read_issued <= 1'b0;
    end else if (header_end | read_load) begin
      read_issued <= issue_read;
    end

  always_ff @(posedge sck or negedge hold_rst_n)
    if (!hold_rst_n) begin
      req_toggle <= 1'b0;
      req_we <= 1'b0;
      req_addr <= 16'd0;
    end else if (issue_write | issue_read) begin
      req_toggle <= ~req_toggle;
      req_we <= issue_write;
      if (issue_write) begin
        req_addr <= word_addr;
      end else if (header_end) begin
        req_addr <= shift_in[15:0];
      end else begin
        req_addr <= next_addr;
      end
    end

  always_ff @(posedge sck or negedge hold_rst_n)
    if (!hold_rst_n) begin
      req_wdata <= 32'd0;
    end else if (issue_write) begin
      req_wdata <= shift_in;
    end

  // rsp_rdata is taken only once the acknowledge of this frame's own read
  // request has come back through the synchronizer.
  assign read_valid = read_issued & ~outstanding & frame_ready & ready;

  // MISO
  logic        miso_q;
  logic        read_shifting;
  logic [31:0] load_word;
  logic        header_bit;

  assign load_word = read_valid ? rsp_rdata : 32'd0;

  always_comb begin
    case (bit_count)
      5'd0:    header_bit = 1'b1;
      5'd1:    header_bit = halted_sample;
      5'd2:    header_bit = status_sync[0];
      5'd3:    header_bit = status_sync[1];
      5'd4:    header_bit = status_sync[2];
      5'd5:    header_bit = status_sync[3];
      5'd6:    header_bit = ready;
      default: header_bit = 1'b0;
    endcase
  end

  always_ff @(posedge sck or negedge frame_rst_n)
    if (!frame_rst_n) begin
      shift <= 31'd0;
      miso_q <= 1'b0;
      read_shifting <= 1'b0;
    end else if (read_load) begin
      shift <= load_word[30:0];
      miso_q <= load_word[31];
      read_shifting <= 1'b1;
    end else begin
      shift <= shift_in[30:0];
      miso_q <= data_phase ? (read_shifting & shift[30]) : header_bit;
    end

  assign miso = miso_q;
  assign miso_en = ~cs_n;

endmodule
