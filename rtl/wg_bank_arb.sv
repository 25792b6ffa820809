// Data-bank arbiter for load/store, ADC capture and host accesses.
module wg_bank_arb #(
  parameter int NUM_BANKS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    lsu_req,
  input  logic                    lsu_we,
  input  logic [3:0]              lsu_be,
  input  logic [31:0]             lsu_addr,
  input  logic [31:0]             lsu_wdata,
  output logic [31:0]             lsu_rdata,
  input  logic                    lsu_next,

  input  logic                    adc_req,
  input  logic [10:0]             adc_index,
  input  logic [31:0]             adc_wdata,
  output logic                    adc_ack,

  input  logic                    host_req,
  input  logic                    host_we,
  input  logic [10:0]             host_index,
  input  logic [31:0]             host_wdata,
  output logic                    host_ack,
  output logic                    host_rvalid,
  output logic [31:0]             host_rdata,

  input  logic                    bist_active,
  input  logic                    periph_hold,   // a host access to the peripheral registers waits
  output logic                    hold_req,

  output logic [NUM_BANKS-1:0]    bank_clk_en,
  output logic [NUM_BANKS-1:0]    bank_men,
  output logic [NUM_BANKS-1:0]    bank_wen,
  output logic [NUM_BANKS*4-1:0]  bank_be,
  output logic [NUM_BANKS*8-1:0]  bank_addr,
  output logic [NUM_BANKS*32-1:0] bank_din,
  input  logic [NUM_BANKS*32-1:0] bank_q
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int WAIT_LIMIT = 8;                  // refusals before a hold

  // REQUEST DECODE
  logic [BANK_BITS-1:0] lsu_bank;
  logic [7:0]           lsu_word;
  logic [BANK_BITS-1:0] adc_bank;
  logic [7:0]           adc_word;
  logic [BANK_BITS-1:0] host_bank;
  logic [7:0]           host_word;

  assign lsu_bank  = lsu_addr[2 +: BANK_BITS];
  assign lsu_word  = lsu_addr[2 + BANK_BITS +: 8];
  assign adc_bank  = adc_index[BANK_BITS-1:0];
  assign adc_word  = adc_index[BANK_BITS +: 8];
  assign host_bank = host_index[BANK_BITS-1:0];
  assign host_word = host_index[BANK_BITS +: 8];

  // GRANTS
  // ADC and host are only taken on a bank whose clock is already open, and
  // their bank choice never depends on lsu_addr. The load/store path to the
  // pins is then one bank decode and one mux level.
  logic [NUM_BANKS-1:0] lsu_sel;
  logic [NUM_BANKS-1:0] adc_sel;
  logic [NUM_BANKS-1:0] host_sel;
  logic                 adc_ready;
  logic                 host_ready;
  logic                 adc_blocked;
  logic                 host_blocked;

  assign adc_ready  = adc_req & ~bist_active & bank_clk_en[adc_bank];
  assign host_ready = host_req & ~bist_active & bank_clk_en[host_bank];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      lsu_sel[b]  = lsu_req & (lsu_bank == BANK_BITS'(b));
      adc_sel[b]  = adc_ready & (adc_bank == BANK_BITS'(b));
      host_sel[b] = host_ready & (host_bank == BANK_BITS'(b)) & ~adc_sel[b];
    end
  end

  assign adc_blocked  = lsu_req & (lsu_bank == adc_bank);
  assign host_blocked = (lsu_req & (lsu_bank == host_bank)) | (adc_ready & (adc_bank == host_bank));

  assign adc_ack  = adc_ready & ~adc_blocked;
  assign host_ack = host_ready & ~host_blocked;

  // BANK PINS
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_men[b] = lsu_sel[b] | adc_sel[b] | host_sel[b];
      if (lsu_sel[b]) begin
        bank_wen[b]           = lsu_we;
        bank_be[b*4 +: 4]     = lsu_be;
        bank_addr[b*8 +: 8]   = lsu_word;
        bank_din[b*32 +: 32]  = lsu_wdata;
      end else if (adc_sel[b]) begin
        bank_wen[b]           = 1'b1;
        bank_be[b*4 +: 4]     = 4'hF;
        bank_addr[b*8 +: 8]   = adc_word;
        bank_din[b*32 +: 32]  = adc_wdata;
      end else begin
        bank_wen[b]           = host_we;
        bank_be[b*4 +: 4]     = 4'hF;
        bank_addr[b*8 +: 8]   = host_word;
        bank_din[b*32 +: 32]  = host_wdata;
      end
    end
  end

  // CLOCK ENABLES
  // A bank clock runs in the cycle after lsu_next (a load/store can then be in
  // E), while an ADC or host request waits for that bank, and in the cycle
  // after any access so that the capture register loads. A load/store held in
  // E by the starvation hold issues in the cycle after the hold, so hold_req
  // opens every bank clock as well.
  logic [NUM_BANKS-1:0] clk_en_next;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      clk_en_next[b] = lsu_next
                     | hold_req
                     | bank_men[b]
                     | (adc_req & (adc_bank == BANK_BITS'(b)))
                     | (host_req & (host_bank == BANK_BITS'(b)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_clk_en <= '0;
    end else begin
      bank_clk_en <= clk_en_next;
    end
  end

  // STARVATION HOLD
  logic [2:0] adc_wait;
  logic [2:0] host_wait;
  logic       adc_refused;
  logic       host_refused;
  logic       hold_next;

  assign adc_refused  = adc_req & ~adc_ack & ~bist_active;
  assign host_refused = host_req & ~host_ack & ~bist_active;
  assign hold_next    = (adc_refused & (adc_wait == 3'(WAIT_LIMIT - 1)))
                      | (host_refused & (host_wait == 3'(WAIT_LIMIT - 1)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_wait  <= '0;
      host_wait <= '0;
      hold_req  <= 1'b0;
    end else begin
      hold_req <= hold_next | periph_hold;

      if (!adc_refused || hold_next) begin
        adc_wait <= '0;
      end else begin
        adc_wait <= adc_wait + 3'd1;
      end

      if (!host_refused || hold_next) begin
        host_wait <= '0;
      end else begin
        host_wait <= host_wait + 3'd1;
      end
    end
  end

  // READ RETURN
  logic [BANK_BITS-1:0] lsu_bank_s2;
  logic [BANK_BITS-1:0] lsu_bank_s3;
  logic [BANK_BITS-1:0] host_bank_d1;
  logic [BANK_BITS-1:0] host_bank_d2;
  logic                 host_read_d1;
  logic                 host_read_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lsu_bank_s2  <= '0;
      lsu_bank_s3  <= '0;
      host_bank_d1 <= '0;
      host_bank_d2 <= '0;
      host_read_d1 <= 1'b0;
      host_read_d2 <= 1'b0;
    end else begin
      lsu_bank_s2  <= lsu_bank;
      lsu_bank_s3  <= lsu_bank_s2;
      host_bank_d1 <= host_bank;
      host_bank_d2 <= host_bank_d1;
      host_read_d1 <= host_ack & ~host_we;
      host_read_d2 <= host_read_d1;
    end
  end

  assign lsu_rdata   = bank_q[lsu_bank_s3*32 +: 32];
  assign host_rvalid = host_read_d2;
  assign host_rdata  = bank_q[host_bank_d2*32 +: 32];

endmodule
