`timescale 1ns/1ps
module wg_tb_adc (
  input  logic         sclk,
  input  logic         cs_n,
  input  logic         armed,       // the chip's first reset has been applied
  input  logic [159:0] frame,       // lane N in bits 32N+31:32N as {B, A}
  input  int           launch_ps,   // launch delay after the falling edge
  output logic [4:0]   sdo,
  output int           frames,      // frames started
  output int           short_frames // frames that ended before 32 bits
);

  logic [159:0] words;

  function automatic logic [4:0] lanes(int bit_number);
    logic [4:0] value;
    for (int n = 0; n < 5; n++) begin
      logic [31:0] word;
      word = words[32*n +: 32];
      value[n] = (bit_number < 16) ? word[15 - bit_number] : word[47 - bit_number];
    end
    return value;
  endfunction

  initial begin
    sdo = '0;
    frames = 0;
    short_frames = 0;
    forever begin
      @(negedge cs_n);
      if (!armed) continue;
      words = frame;
      frames++;
      for (int b = 0; b < 32; b++) begin
        // The lanes carry the inverted bit until the launch delay has passed,
        // so a chip that samples too early reads garbage.
        #2.0 sdo = ~lanes(b);
        #(launch_ps / 1000.0 - 2.0) sdo = lanes(b);
        @(negedge sclk or posedge cs_n);
        if (cs_n && b < 31) begin
          short_frames++;
          break;
        end
      end
    end
  end

endmodule
