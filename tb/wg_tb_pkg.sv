package wg_tb_pkg;

  // HOST WORD ADDRESSES
  localparam logic [15:0] HA_PROG    = 16'h0000;
  localparam logic [15:0] HA_DMEM    = 16'h1000;
  localparam logic [15:0] HA_SIN     = 16'h2000;
  localparam logic [15:0] HA_ATAN    = 16'h2200;
  localparam logic [15:0] HA_CTRL    = 16'h3000;
  localparam logic [15:0] HA_STATUS  = 16'h3001;
  localparam logic [15:0] HA_PC      = 16'h3002;
  localparam logic [15:0] HA_MBIN    = 16'h3003;
  localparam logic [15:0] HA_MBOUT   = 16'h3004;
  localparam logic [15:0] HA_PERIPH  = 16'h4000;

  // PERIPHERAL BYTE OFFSETS
  localparam int IRQ_PENDING  = 'h000;
  localparam int IRQ_ENABLE   = 'h004;
  localparam int HOST_IRQ     = 'h008;
  localparam int MAILBOX_IN   = 'h00C;
  localparam int MAILBOX_OUT  = 'h010;
  localparam int FAULT_STATUS = 'h014;
  localparam int DRV_CTRL     = 'h018;
  localparam int INPUTS       = 'h01C;
  localparam int PWM_PERIOD   = 'h100;
  localparam int PWM_CTRL     = 'h104;
  localparam int PWM_DEADTIME = 'h108;
  localparam int PWM_COUNT    = 'h10C;
  localparam int DUTY_BASE    = 'h140;
  localparam int QEI_POS      = 'h200;
  localparam int QEI_ERR      = 'h210;
  localparam int ADC_CTRL     = 'h300;
  localparam int ADC_DEST     = 'h304;
  localparam int ADC_STATUS   = 'h308;

  // STATUS BYTE BITS
  localparam int ST_ONE    = 6;
  localparam int ST_HALTED = 5;
  localparam int ST_WFI    = 4;
  localparam int ST_FAULT  = 3;
  localparam int ST_MBIST  = 2;
  localparam int ST_TEST   = 1;
  localparam int ST_READY  = 0;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE    = 4'b0100;
  localparam logic [3:0] IR_MBIST        = 4'b0101;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0110;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE   = 32'h0A570001;

  localparam logic [15:0] DONE_TAG = 16'hD0E5;
  localparam logic [31:0] MARKER   = 32'hCAFE0000;

  function automatic logic [15:0] periph(int offset);
    return HA_PERIPH + 16'(offset / 4);
  endfunction

  // Words that the host program sums in bank 1 (data-memory word 1 + 8j).
  function automatic logic [31:0] hammer_word(int j);
    return 32'hA5000000 + 32'(j) * 32'h00010203;
  endfunction

  // JAL x0 from one byte address to another
  function automatic logic [31:0] jump_word(int from, int to);
    logic [20:0] offset;
    offset = 21'(to - from);
    return {offset[20], offset[10:1], offset[11], offset[19:12], 5'd0, 7'b1101111};
  endfunction

  // Labels in bench_host.S that the host test patches and checks
  localparam int HOST_ROUND  = 'h01c;
  localparam int HOST_MARKER = 'h0c0;

endpackage
