// Activity dump for power
`timescale 1ns/1ps

module ulcl_power_tb;

  ulcl_tb bench ();

  string vcd_file;

  // Start the dump when the bench opens its power window. The simulator ignores
  // $dumpoff, so the caller cuts the file at the window's end.
  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file))
      $fatal(1, "BENCH FAIL no +vcd=FILE given");
    @(posedge bench.power_window);
    $display("[%0t] dumping activity to %s", $realtime, vcd_file);
    $dumpfile(vcd_file);
    $dumpvars(1, bench.dut);
  end

endmodule
