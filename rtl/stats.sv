// Statistics and parity status
module stats (
  input  logic        clk_free,
  input  logic        rst,
  input  logic        ctl_edge,
  input  logic        header_accepted,
  input  logic        framing_error,
  input  logic        header_sent,
  input  logic        drop_event,
  input  logic [2:0]  drop_reason,
  input  logic [7:0]  level_parity_error,
  input  logic        ctx_parity_error,
  input  logic        prefix_parity_error,
  input  logic        template_parity_error,
  input  logic [10:0] status_clear,
  input  logic [10:0] irq_enable,
  output logic [31:0] headers_in,
  output logic [31:0] headers_out,
  output logic [31:0] drop_framing,
  output logic [31:0] drop_parse,
  output logic [31:0] drop_parity,
  output logic [31:0] drop_reach,
  output logic [31:0] drop_template,
  output logic [10:0] parity_status,
  output logic        ctl_irq
);

  import ulcl_pkg::*;

  logic [10:0] parity_event;
  logic [10:0] clear_now;

  // Count headers and drops
  always_ff @(posedge clk_free) begin
    if (rst) begin
      headers_in    <= 32'd0;
      headers_out   <= 32'd0;
      drop_framing  <= 32'd0;
      drop_parse    <= 32'd0;
      drop_parity   <= 32'd0;
      drop_reach    <= 32'd0;
      drop_template <= 32'd0;
    end
    else begin
      if (header_accepted)
        headers_in <= headers_in + 32'd1;
      if (header_sent)
        headers_out <= headers_out + 32'd1;
      if (framing_error)
        drop_framing <= drop_framing + 32'd1;
      if (drop_event && drop_reason == DROP_PARSE)
        drop_parse <= drop_parse + 32'd1;
      if (drop_event && drop_reason == DROP_PARITY)
        drop_parity <= drop_parity + 32'd1;
      if (drop_event && drop_reason == DROP_REACH)
        drop_reach <= drop_reach + 32'd1;
      if (drop_event && drop_reason == DROP_TEMPLATE)
        drop_template <= drop_template + 32'd1;
    end
  end

  // Collect parity errors in status bit order
  assign parity_event = {template_parity_error, prefix_parity_error, ctx_parity_error, level_parity_error};

  // Apply a clear on the ctl_clk edge that ends its write, so it acts once
  assign clear_now = ctl_edge ? status_clear : 11'd0;

  // Keep sticky status, where a new error wins over a clear
  always_ff @(posedge clk_free) begin
    if (rst)
      parity_status <= 11'd0;
    else
      parity_status <= (parity_status & ~clear_now) | parity_event;
  end

  // Raise the interrupt from enabled status bits
  always_ff @(posedge clk_free) begin
    if (rst)
      ctl_irq <= 1'b0;
    else
      ctl_irq <= |(parity_status & irq_enable);
  end

endmodule
