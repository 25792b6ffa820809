// March C- memory BIST of every macro in parallel through the macros' BIST ports.
module wg_mbist #(
  parameter int NUM_BANKS = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start,
  output logic                       active,
  output logic [15:0]                status,

  output logic [NUM_BANKS+3:0]       bist_en,
  output logic [NUM_BANKS+3:0]       bist_men,
  output logic [NUM_BANKS+3:0]       bist_wen,
  output logic [(NUM_BANKS+4)*9-1:0] bist_addr,   // 9 bits per macro, 256-word macros use the low 8
  output logic [(NUM_BANKS+4)*48-1:0] bist_din,   // 48 bits per macro, 32-bit macros use the low 32
  input  logic [(NUM_BANKS+4)*48-1:0] bist_q
);

  // Macro slots: 0 imem0, 1 imem1, 2 sintab, 3 atantab, 4 and up dmem0 to dmem{N-1}
  localparam int NUM_MACROS   = NUM_BANKS + 4;
  localparam int ENTRY_CYCLES = 4;                  // core reset settles before bist_en rises

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    SETTLE,
    RUN,
    DRAIN,
    LEAVE
  } mbist_state_e;

  // March elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 down r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  mbist_state_e state;
  logic [2:0]   element;
  logic [8:0]   address;
  logic         write_phase;                        // second operation at this address
  logic [2:0]   wait_count;
  logic         bist_en_q;

  // SEQUENCER
  logic       descending;
  logic       two_ops;
  logic       issue_write;
  logic       read_value;
  logic       write_value;
  logic       last_address;
  logic       address_done;

  assign descending   = (element >= 3'd3);
  assign two_ops      = (element != 3'd0) && (element != LAST_ELEMENT);
  assign issue_write  = (element == 3'd0) || (two_ops && write_phase);
  assign read_value   = (element == 3'd2) || (element == 3'd4);
  assign write_value  = (element == 3'd1) || (element == 3'd3);
  assign last_address = descending ? (address == 9'd0) : (address == 9'd511);
  assign address_done = !two_ops || write_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= '0;
      address     <= '0;
      write_phase <= 1'b0;
      wait_count  <= '0;
      bist_en_q   <= 1'b0;
      active      <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          if (start) begin
            state      <= ENTER;
            active     <= 1'b1;
            wait_count <= '0;
          end
        end

        ENTER: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'(ENTRY_CYCLES - 1)) begin
            state     <= SETTLE;
            bist_en_q <= 1'b1;
          end
        end

        SETTLE: begin
          state       <= RUN;
          element     <= '0;
          address     <= '0;
          write_phase <= 1'b0;
        end

        RUN: begin
          if (two_ops) begin
            write_phase <= ~write_phase;
          end
          if (address_done) begin
            if (last_address) begin
              if (element == LAST_ELEMENT) begin
                state      <= DRAIN;
                wait_count <= '0;
              end else begin
                element <= element + 3'd1;
                address <= (element + 3'd1 >= 3'd3) ? 9'd511 : 9'd0;
              end
            end else if (descending) begin
              address <= address - 9'd1;
            end else begin
              address <= address + 9'd1;
            end
          end
        end

        // The last read is compared two cycles after it is issued and sets
        // its fail bit at the clk edge that leaves DRAIN's third cycle; the
        // gated macro clocks must still run for its capture. done rises one
        // edge later, with LEAVE, so every fail bit is final a clk cycle
        // before done.
        DRAIN: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd3) begin
            state     <= LEAVE;
            bist_en_q <= 1'b0;
          end
        end

        LEAVE: begin
          state  <= IDLE;
          active <= 1'b0;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // OPERATION REGISTERS
  logic       op_men;
  logic       op_men_small;                         // 256-word macros, lower half only
  logic       op_wen;
  logic       op_data;
  logic [8:0] op_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_men       <= 1'b0;
      op_men_small <= 1'b0;
      op_wen       <= 1'b0;
      op_data      <= 1'b0;
      op_addr      <= '0;
    end else begin
      op_men       <= (state == RUN);
      op_men_small <= (state == RUN) && !address[8];
      op_wen       <= (state == RUN) && issue_write;
      op_data      <= issue_write ? write_value : read_value;
      op_addr      <= address;
    end
  end

  always_comb begin
    for (int m = 0; m < NUM_MACROS; m++) begin
      bist_en[m]            = bist_en_q;
      bist_men[m]           = (m < 2) ? op_men : op_men_small;
      bist_wen[m]           = op_wen;
      bist_addr[m*9 +: 9]   = op_addr;
      bist_din[m*48 +: 48]  = {48{op_data}};
    end
  end

  // COMPARE
  // Read data reaches the wrappers' capture registers two cycles after the
  // read is issued, so the expected value and the strobes follow in two steps.
  logic [1:0] check_large;
  logic [1:0] check_small;
  logic [1:0] expect_value;
  logic [NUM_MACROS-1:0] fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_large  <= '0;
      check_small  <= '0;
      expect_value <= '0;
    end else begin
      check_large  <= {check_large[0], op_men & ~op_wen};
      check_small  <= {check_small[0], op_men_small & ~op_wen};
      expect_value <= {expect_value[0], op_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (state == IDLE && start) begin
      fail <= '0;
    end else begin
      for (int m = 0; m < NUM_MACROS; m++) begin
        if (m < 2 && check_large[1] && bist_q[m*48 +: 32] != {32{expect_value[1]}}) begin
          fail[m] <= 1'b1;
        end
        if (m >= 2 && m < 4 && check_small[1] && bist_q[m*48 +: 48] != {48{expect_value[1]}}) begin
          fail[m] <= 1'b1;
        end
        if (m >= 4 && check_small[1] && bist_q[m*48 +: 32] != {32{expect_value[1]}}) begin
          fail[m] <= 1'b1;
        end
      end
    end
  end

  // STATUS
  // The TAP captures the status on TCK without a synchronizer. The fail bits
  // are final one clk cycle before done rises, and done rises at the edge
  // that enters LEAVE, a clk cycle before active falls, so a capture that
  // meets either edge reads busy or done, never neither, and a capture that
  // reads done reads the run's final fail bits.
  logic done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (state == IDLE && start) begin
      done <= 1'b0;
    end else if (state == DRAIN && wait_count == 3'd3) begin
      done <= 1'b1;
    end
  end

  always_comb begin
    status       = '0;
    status[0]    = done;
    status[1]    = active;
    status[2 +: NUM_MACROS] = fail;
  end

endmodule
