// Four-state reset check
`timescale 1ns/1ps

module fourstate_tb;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic ctl_clk_out;
  logic ctl_rst_out_n;
  logic ctl_irq;

  logic hdr_in_valid = 1'b0;
  logic hdr_in_ready;
  logic [511:0] hdr_in_data = '0;
  logic hdr_in_last = 1'b0;
  logic [10:0] hdr_in_ctx = '0;
  logic [23:0] hdr_in_meta = '0;

  logic hdr_out_valid;
  logic hdr_out_ready = 1'b1;
  logic [511:0] hdr_out_data;
  logic hdr_out_last;
  logic [23:0] hdr_out_meta;
  logic [5:0] hdr_out_branch;
  logic [7:0] hdr_out_delta;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  ulcl dut (.*);

  always #0.5 core_clk = ~core_clk;

  // Control outputs that must be known once reset has acted
  wire [11:0] control = {hdr_in_ready, hdr_out_valid, hdr_out_last, ctl_irq, ctl_rst_out_n,
                         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                         ctl_clk_out, scan_out[0]};

  integer order;
  integer cycle;
  integer unknown;

  initial begin
    if (!$value$plusargs("order=%d", order))
      order = 0;
    unknown = 0;
    $display("fourstate: reset release order %0s", order == 0 ? "core first" : "control first");

    // Hold both resets for 16 cycles
    repeat (16) @(posedge core_clk);

    // Release in the requested order, 8 cycles apart
    if (order == 0) begin
      core_rst_n <= 1'b1;
      repeat (8) @(posedge core_clk);
      ctl_rst_n <= 1'b1;
    end
    else begin
      ctl_rst_n <= 1'b1;
      repeat (8) @(posedge core_clk);
      core_rst_n <= 1'b1;
    end

    // Let the stretched resets finish
    repeat (40) @(posedge core_clk);

    // Check every control output for 200 cycles, on both clock levels
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      #0.25;
      if ((^control) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("fourstate: unknown control output at %0t: %b", $time, control);
      end
      #0.25;
    end

    if (unknown != 0) begin
      $display("fourstate: FAIL, %0d samples with an unknown control output", unknown);
      $finish(1);
    end
    $display("fourstate: PASS, no control output unknown in 400 samples after reset");
    $finish(0);
  end

endmodule
