// Functional models of the pad cells that the chip uses, with the pad pin in the direction that the chip's ports give it.
module sg13g2_IOPadIn (input logic pad, output logic p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (output logic pad, input logic c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadTriOut16mA (output tri pad, input logic c2p, input logic c2p_en);
  assign pad = c2p_en ? c2p : 1'bz;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

// Functional models of the five standard cells that the RTL instantiates.
module sg13g2_buf_1 (output logic X, input logic A);
  assign X = A;
endmodule

module sg13g2_mux2_2 (output logic X, input logic A0, input logic A1, input logic S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_dfrbpq_1 (output logic Q, input logic CLK, input logic D, input logic RESET_B);
  always_ff @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
endmodule

// Latch-based clock gate: GCLK = CLK & (GATE | SCE latched while CLK is low).
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable;
  always_latch
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

// Scan flop with set and reset, set first, as the kit's model: the level of
// SET_B and RESET_B rules, so a reset still asserted when the set releases
// takes the flop at that moment.
module sg13g2_sdfbbp_1 (output logic Q, output logic Q_N, input logic CLK, input logic D, input logic RESET_B,
                        input logic SCD, input logic SCE, input logic SET_B);
  always @(posedge CLK)
    if (SET_B && RESET_B) Q <= SCE ? SCD : D;
  always @(SET_B or RESET_B)
    if (!SET_B) Q <= 1'b1;
    else if (!RESET_B) Q <= 1'b0;
  assign Q_N = ~Q;
endmodule
