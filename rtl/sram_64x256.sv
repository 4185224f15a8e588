// SRAM 64x256 with its clock gate
module sram_64x256 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          enable,
  input  logic          write,
  input  logic [5:0]   addr,
  input  logic [255:0]  wdata,
  output logic [255:0]  rdata
);

  logic macro_clk;

  // Stop the macro clock between accesses, since its view charges clock energy on every edge
  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_ram (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
