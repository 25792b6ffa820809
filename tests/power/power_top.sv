`timescale 1ns/1ps
module power_top;

  wigeon_tb bench ();

  // DUMP
  // The trace opens at the start of the window and the run goes on to the
  // bench's own end, so the script cuts the dump at the window's end.
  string dump_file;
  real start_ns;

  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      if (!$value$plusargs("dump_start_ns=%f", start_ns)) start_ns = 0.0;
      #(start_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
