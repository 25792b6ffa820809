`timescale 1ns/1ps

// CLOCK CELLS
module sg13g2_slgcp_1 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_mux2_2 (input wire A0, input wire A1, input wire S, output wire X);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_buf_1 (input wire A, output wire X);
  assign X = A;
endmodule

// FLOPS
// The RTL holds the PWM pins from kit flops. The model equals the one that
// the Liberty gives, and serves the gate-level build too.
module sg13g2_dfrbpq_1 (input wire CLK, input wire D, input wire RESET_B, output wire Q);
  reg state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else state <= D;
  assign Q = state;
endmodule

// The SPI target's frame flops: the kit's scan flop with set and reset, set
// first. The levels of SET_B and RESET_B rule, so a reset still asserted when
// the set releases takes the flop at that moment.
module sg13g2_sdfbbp_1 (input wire CLK, input wire D, input wire SCD, input wire SCE, input wire SET_B,
                        input wire RESET_B, output wire Q, output wire Q_N);
  reg state;
  always @(posedge CLK)
    if (SET_B && RESET_B) state <= SCE ? SCD : D;
  always @(SET_B or RESET_B)
    if (!SET_B) state <= 1'b1;
    else if (!RESET_B) state <= 1'b0;
  assign Q = state;
  assign Q_N = ~state;
endmodule

// PADS
module sg13g2_IOPadIn (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss, input wire pad, output wire p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss, output wire pad, input wire c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadTriOut16mA (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss, output wire pad, input wire c2p, input wire c2p_en);
  assign pad = c2p_en ? c2p : 1'bz;
endmodule

module sg13g2_IOPadVdd (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss);
endmodule

module sg13g2_IOPadVss (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss);
endmodule

module sg13g2_IOPadIOVdd (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss);
endmodule

module sg13g2_IOPadIOVss (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss);
endmodule
