// Reset control
module reset_ctrl (
  input  logic clk_free,
  input  logic ctl_clk,
  input  logic core_rst_n,
  input  logic ctl_rst_n,
  input  logic ctl_edge,
  input  logic commit_active,
  output logic core_hold,
  output logic rst,
  output logic phase_rst,
  output logic gate_force,
  output logic ctl_rst,
  output logic ctl_domain_rst,
  output logic axi_enable,
  output logic ctl_rst_out_n
);

  logic       core_rst_seen;
  logic       ctl_rst_seen;
  logic [2:0] stretch;
  logic       rst_next;
  logic       rst_delayed;
  logic       ctl_request;
  logic       ctl_release;
  logic       ctl_edge_seen;
  logic       ctl_rst_next;

  // Sample both reset ports
  always_ff @(posedge clk_free) begin
    core_rst_seen <= ~core_rst_n;
    ctl_rst_seen  <= ~ctl_rst_n;
  end

  // Stretch the core reset to at least 8 cycles
  assign rst_next = core_rst_seen | (stretch != 3'd0);

  always_ff @(posedge clk_free) begin
    if (core_rst_seen)
      stretch <= 3'd7;
    else if (stretch != 3'd0)
      stretch <= stretch - 3'd1;
  end

  always_ff @(posedge clk_free) begin
    rst         <= rst_next;
    rst_delayed <= rst;
  end

  assign core_hold = core_rst_seen | rst;

  // Hold gated groups open for two cycles after the reset
  always_ff @(posedge clk_free) begin
    gate_force <= rst_next | rst | rst_delayed;
  end

  // Wait for a copied table commit before the slot phase and table port reset.
  // The wait starts only once rst has been high for an edge, because the table
  // port may still copy a command in the first cycle of the control reset. The
  // stretch count also ends the wait, late enough for any commit, because the
  // table port's state is unknown at power-up.
  always_ff @(posedge clk_free) begin
    phase_rst <= rst_next & rst & (phase_rst | ~commit_active | (~core_rst_seen & (stretch <= 3'd3)));
  end

  // Keep the control reset until two ctl_clk edges have seen it
  assign ctl_request  = ctl_rst_seen | core_hold;
  assign ctl_release  = ctl_edge & ctl_edge_seen;
  assign ctl_rst_next = ctl_request | (ctl_rst & ~ctl_release);

  always_ff @(posedge clk_free) begin
    ctl_rst       <= ctl_rst_next;
    ctl_edge_seen <= ~ctl_request & ctl_rst & ~ctl_release & (ctl_edge_seen | ctl_edge);
  end

  // Close the AXI handshakes on the first ctl_clk edge that sees a reset
  // request, and reset the control registers one ctl_clk edge later, so that
  // no transfer completes on an edge at which the slave is being reset.
  // Both registers are on ctl_clk, because the AXI budgets count from
  // ctl_clk_out.
  logic axi_open;
  logic master_run;

  always_ff @(posedge ctl_clk) begin
    axi_open       <= ~(ctl_request | ctl_rst);
    ctl_domain_rst <= ctl_rst;
  end

  // Force the handshakes and the master's reset low from core_clk as well.
  // ctl_clk stops during a core reset, so at power-up the two registers above
  // may never be clocked before the reset and hold any value. ctl_rst is
  // known within three core_clk edges. It falls only on the ctl_clk edge at
  // which both registers load 0, so the outputs still rise on a ctl_clk edge.
  assign axi_enable = axi_open & ~ctl_rst;

  // Forward the control reset to the master on ctl_clk_out, from the first
  // ctl_clk edge that sees the request
  always_ff @(posedge ctl_clk) begin
    master_run <= ~(ctl_request | ctl_rst);
  end

  assign ctl_rst_out_n = master_run & ~ctl_rst;

endmodule
