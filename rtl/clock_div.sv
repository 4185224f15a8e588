// Control clock divider
module clock_div (
  input  logic clk_free,
  input  logic scan_en,
  input  logic hold,
  output logic ctl_edge,
  output logic ctl_clk,
  output logic ctl_clk_out
);

  logic toggle;

  // Alternate the enable, and stop it during the core reset. It stops one
  // cycle after the reset is sampled, so that a ctl_clk edge sees the request
  // and closes the AXI handshakes before the clock halts.
  always_ff @(posedge clk_free) begin
    if (hold)
      toggle <= 1'b0;
    else
      toggle <= ~toggle;
  end

  // Pass every second core_clk pulse
  clock_gate u_gate (
    .clk         (clk_free),
    .enable      (toggle),
    .test_enable (scan_en),
    .gated_clk   (ctl_clk)
  );

  // Forward the same pulses to the port through a gate of their own, so that
  // the internal ctl_clk net carries no port buffer and gets its own tree
  clock_gate u_out_gate (
    .clk         (clk_free),
    .enable      (toggle),
    .test_enable (scan_en),
    .gated_clk   (ctl_clk_out)
  );

  // Mark the core_clk cycles that end on a ctl_clk edge
  assign ctl_edge = toggle;

endmodule
