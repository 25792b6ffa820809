// Core-clock side of the host port: request crossing and host address map.
module wg_host_port #(parameter int NUM_BANKS = 2) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_toggle,
  input  logic        req_we,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic [31:0] rsp_rdata,
  output logic        halt,
  input  logic        halted,
  input  logic        sleeping,
  input  logic [31:0] pc,
  input  logic        bist_active,
  input  logic        fault,
  output logic        imem_req,
  output logic        imem_we,
  output logic [9:0]  imem_addr,
  output logic [31:0] imem_wdata,
  input  logic        imem_rvalid,
  input  logic [31:0] imem_rdata,
  output logic        tab_req,
  output logic        tab_we,
  output logic        tab_sel_atan,
  output logic [7:0]  tab_index,
  output logic [47:0] tab_wdata,
  input  logic        tab_rvalid,
  input  logic [47:0] tab_rdata,
  output logic        dmem_req,
  output logic        dmem_we,
  output logic [10:0] dmem_index,
  output logic [31:0] dmem_wdata,
  input  logic        dmem_ack,
  input  logic        dmem_rvalid,
  input  logic [31:0] dmem_rdata,
  output logic        periph_req,
  output logic        periph_we,
  output logic [9:0]  periph_word,
  output logic [31:0] periph_wdata,
  input  logic        periph_ack,
  input  logic        periph_rvalid,
  input  logic [31:0] periph_rdata,
  output logic [31:0] mailbox_in,
  output logic        mailbox_event,
  input  logic [31:0] mailbox_out
);

  localparam int DMEM_WORDS = NUM_BANKS * 256;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DISPATCH = 2'd1;
  localparam logic [1:0] WAIT_ACK = 2'd2;
  localparam logic [1:0] WAIT_DATA = 2'd3;

  localparam logic [15:0] HOST_CTRL = 16'h3000;
  localparam logic [15:0] HOST_STATUS = 16'h3001;
  localparam logic [15:0] HOST_PC = 16'h3002;
  localparam logic [15:0] MAILBOX_IN = 16'h3003;
  localparam logic [15:0] MAILBOX_OUT = 16'h3004;

  // REQUEST CROSSING

  // toggle_seen resets to 0 like the SPI-side toggle, and both are cleared
  // by the same complete core reset, so a reset never looks like a request.
  logic toggle_sync;
  logic toggle_seen;
  logic take;

  wg_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (toggle_sync)
  );

  logic [1:0] state;

  assign take = (state == IDLE) & (toggle_sync ^ toggle_seen);

  // The SPI side changes req_* only together with the toggle, and not again
  // until this side has acknowledged, so they are stable when sampled here.
  logic [15:0] addr_q;
  logic        we_q;
  logic [31:0] word;          // write data, then the read result

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      addr_q <= 16'd0;
      we_q <= 1'b0;
    end else if (take) begin
      toggle_seen <= toggle_sync;
      addr_q <= req_addr;
      we_q <= req_we;
    end

  // ADDRESS DECODE
  logic is_imem;
  logic is_dmem;
  logic is_table;
  logic is_periph;
  logic memory_open;
  logic table_high;

  assign is_imem = addr_q[15:10] == 6'b000000;
  assign is_dmem = (addr_q[15:12] == 4'h1) & ({4'h0, addr_q[11:0]} < 16'(DMEM_WORDS));
  assign is_table = addr_q[15:10] == 6'b001000;
  assign is_periph = addr_q[15:10] == 6'b010000;
  assign table_high = addr_q[0];

  // Program memory and the tables are open only while the core is halted.
  assign memory_open = halt & halted;

  logic dispatch;
  logic go_imem;
  logic go_table;
  logic go_dmem;
  logic go_periph;
  logic stage_low;

  assign dispatch = state == DISPATCH;
  assign go_imem = dispatch & is_imem & memory_open;
  assign go_table = dispatch & is_table & memory_open & (~we_q | table_high);
  assign stage_low = dispatch & is_table & memory_open & we_q & ~table_high;
  assign go_dmem = dispatch & is_dmem & ~bist_active;
  assign go_periph = dispatch & is_periph;

  // SEQUENCE
  logic done;
  logic [31:0] local_rdata;
  logic        local_done;
  logic        wait_ack_done;
  logic        wait_ack_abort;
  logic        data_arrived;
  logic [31:0] arrived_data;

  assign local_done = dispatch & ~go_dmem & ~go_periph & ~((go_imem | go_table) & ~we_q);
  assign wait_ack_done = (state == WAIT_ACK) & (is_dmem ? dmem_ack : periph_ack);
  assign wait_ack_abort = (state == WAIT_ACK) & is_dmem & bist_active & ~dmem_ack;

  always_comb begin
    data_arrived = 1'b0;
    arrived_data = 32'd0;
    if (state == WAIT_DATA) begin
      if (is_imem) begin
        data_arrived = imem_rvalid;
        arrived_data = imem_rdata;
      end else if (is_table) begin
        data_arrived = tab_rvalid;
        arrived_data = table_high ? {16'd0, tab_rdata[47:32]} : tab_rdata[31:0];
      end else if (is_dmem) begin
        data_arrived = dmem_rvalid;
        arrived_data = dmem_rdata;
      end else begin
        data_arrived = periph_rvalid;
        arrived_data = periph_rdata;
      end
    end
  end

  assign done = local_done | (wait_ack_done & we_q) | wait_ack_abort | data_arrived;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
    end else if (take | dispatch | done | wait_ack_done) begin
      if (take) begin
        state <= DISPATCH;
      end else if (done) begin
        state <= IDLE;
      end else if (dispatch & (go_dmem | go_periph)) begin
        state <= WAIT_ACK;
      end else begin
        state <= WAIT_DATA;
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else if (done) begin
      ack_toggle <= ~ack_toggle;
    end

  // LOCAL REGISTERS
  always_comb begin
    case (addr_q)
      HOST_CTRL:   local_rdata = {31'd0, halt};
      HOST_STATUS: local_rdata = {28'd0, bist_active, fault, sleeping, halted};
      HOST_PC:     local_rdata = pc;
      MAILBOX_IN:  local_rdata = mailbox_in;
      MAILBOX_OUT: local_rdata = mailbox_out;
      default:     local_rdata = 32'd0;
    endcase
  end

  logic write_ctrl;
  logic write_mailbox;

  assign write_ctrl = dispatch & we_q & (addr_q == HOST_CTRL);
  assign write_mailbox = dispatch & we_q & (addr_q == MAILBOX_IN);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      halt <= 1'b1;
    end else if (write_ctrl) begin
      halt <= word[0];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mailbox_in <= 32'd0;
    end else if (write_mailbox) begin
      mailbox_in <= word;
    end

  assign mailbox_event = write_mailbox;

  // Low table word waits here for its high word.
  logic [31:0] staging;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      staging <= 32'd0;
    end else if (stage_low) begin
      staging <= word;
    end

  // WORD REGISTER
  logic local_read;

  assign local_read = local_done & ~we_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word <= 32'd0;
    end else if ((take & req_we) | local_read | data_arrived) begin
      if (take) begin
        word <= req_wdata;
      end else if (local_read) begin
        word <= local_rdata;
      end else begin
        word <= arrived_data;
      end
    end

  assign rsp_rdata = word;

  // PORTS
  assign imem_req = go_imem;
  assign imem_we = we_q;
  assign imem_addr = addr_q[9:0];
  assign imem_wdata = word;

  assign tab_req = go_table;
  assign tab_we = we_q;
  assign tab_sel_atan = addr_q[9];
  assign tab_index = addr_q[8:1];
  assign tab_wdata = {word[15:0], staging};

  assign dmem_req = (state == WAIT_ACK) & is_dmem & ~bist_active;
  assign dmem_we = we_q;
  assign dmem_index = addr_q[10:0];
  assign dmem_wdata = word;

  assign periph_req = (state == WAIT_ACK) & is_periph;
  assign periph_we = we_q;
  assign periph_word = addr_q[9:0];
  assign periph_wdata = word;

endmodule
