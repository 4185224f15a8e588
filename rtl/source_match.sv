// Source prefix match
module source_match (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ctx_read_valid,
  input  logic [10:0]  ctx_read_index,
  input  logic         edge_even,
  input  logic         hdr_valid_s1,
  input  logic [10:0]  hdr_ctx_s1,
  input  logic         key_valid_s4,
  input  logic         parse_ok_s4,
  input  logic         inner_v6_s4,
  input  logic [63:0]  src64_s4,
  output logic         busy,
  output logic [5:0]   src_branch,
  output logic         ctx_parity_error,
  output logic         prefix_parity_error,
  input  logic         tp_ctx_req,
  input  logic [7:0]   tp_prefix_req,
  input  logic         tp_we,
  input  logic [10:0]  tp_addr,
  // Only the prefix word and the context entry are taken from the staged word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] tp_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [38:0]  tp_ctx_rdata,
  output logic [127:0] tp_prefix_rdata
);

  localparam int CTX_WDATA_LOW = 128;

  logic         ctx_lookup;
  logic         ctx_enable;
  logic         ctx_write;
  logic [10:0]  ctx_addr;
  logic [38:0]  ctx_rdata;
  logic         prefix_table;
  logic [7:0]   prefix_addr;
  logic [127:0] bank_rdata [8];
  logic [2:0]   tp_bank;
  logic [2:0]   bank_q;
  logic [127:0] prefix_selected;
  logic         valid_s2;
  logic [38:0]  ctx_entry_s2;
  logic [20:0]  ctx_fields_s3;
  logic         ctx_parity_bad_s3;
  logic [127:0] prefix_s3;
  logic [7:0]   lane_parity;
  logic         prefix_parity_bad;
  logic         local_match;
  logic         use_prefix;
  logic         checked;

  // Read the context table on odd edges
  assign ctx_lookup = ctx_read_valid & ~edge_even;
  assign ctx_enable = tp_ctx_req | ctx_lookup;
  assign ctx_write = tp_ctx_req & tp_we;
  assign ctx_addr = tp_ctx_req ? tp_addr : ctx_read_index;

  sram_2048x39 u_context (
    .clk     (clk_free),
    .scan_en (scan_en),
    .enable  (ctx_enable),
    .write   (ctx_write),
    .addr    (ctx_addr),
    .wdata   (tp_wdata[CTX_WDATA_LOW +: 39]),
    .rdata   (ctx_rdata)
  );

  assign tp_ctx_rdata = ctx_rdata;

  // Share one prefix address between lookup and table port
  assign prefix_table = |tp_prefix_req;
  assign prefix_addr = prefix_table ? tp_addr[7:0] : hdr_ctx_s1[7:0];

  // Read the context's prefix bank on even edges
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic lookup;

    assign lookup = hdr_valid_s1 & (hdr_ctx_s1[10:8] == bank);

    sram_256x128 u_prefix (
      .clk     (clk_free),
      .scan_en (scan_en),
      .enable  (tp_prefix_req[bank] | lookup),
      .write   (tp_prefix_req[bank] & tp_we),
      .addr    (prefix_addr),
      .wdata   (tp_wdata[127:0]),
      .rdata   (bank_rdata[bank])
    );
  end

  // Encode the table port's bank
  always_comb begin
    tp_bank = '0;
    for (int bank = 0; bank < 8; bank++) begin
      if (tp_prefix_req[bank])
        tp_bank = tp_bank | 3'(bank);
    end
  end

  // Remember the bank of the last read
  // Lookup reads (even edges) and table reads (odd edges) alternate, so one
  // select register and one 8-way mux serve both. It runs on the free clock
  // because table readback also works while the group clock is stopped.
  always_ff @(posedge clk_free) begin
    if (prefix_table)
      bank_q <= tp_bank;
    else if (hdr_valid_s1)
      bank_q <= hdr_ctx_s1[10:8];
  end

  assign prefix_selected = bank_rdata[bank_q];

  // Register table readback by the banks
  // The word is held here on the edge after the table read, and the table
  // port takes it one edge later, so the long wire to the table port starts
  // from a register.
  logic         prefix_table_q;
  logic [127:0] prefix_readback;

  always_ff @(posedge clk_free) begin
    prefix_table_q <= prefix_table;
  end

  always_ff @(posedge clk_free) begin
    if (prefix_table_q)
      prefix_readback <= prefix_selected;
  end

  assign tp_prefix_rdata = prefix_readback;

  // Register the stage valid
  always_ff @(posedge clk) begin
    if (rst)
      valid_s2 <= 1'b0;
    else
      valid_s2 <= hdr_valid_s1;
  end

  // Capture the context entry at E2
  // The table port can read the context on E2 and change the macro output after
  // it. No enable is needed, because the E3 stage copies the entry on the next edge.
  always_ff @(posedge clk) begin
    ctx_entry_s2 <= ctx_rdata;
  end

  // Hold context fields and prefix word from E3 until the compare
  always_ff @(posedge clk) begin
    if (valid_s2) begin
      ctx_fields_s3 <= ctx_entry_s2[20:0];
      ctx_parity_bad_s3 <= ^ctx_entry_s2;
      prefix_s3 <= prefix_selected;
    end
  end

  // Check prefix word parity per 16-bit lane
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_parity[lane] = ^prefix_s3[16 * lane +: 16];
    end
  end

  assign prefix_parity_bad = |(lane_parity ^ ctx_fields_s3[20:13]);

  // Compare the source /64 with the local prefix
  // A central prefix match gives the same branch as no match, so only the
  // local half is compared.
  assign local_match = (prefix_s3[63:0] == src64_s4);
  assign use_prefix = inner_v6_s4 & ctx_fields_s3[12];
  assign src_branch = (use_prefix & local_match) ? ctx_fields_s3[5:0] : ctx_fields_s3[11:6];

  // Report parity for parsed headers only
  assign checked = key_valid_s4 & parse_ok_s4;
  assign ctx_parity_error = checked & ctx_parity_bad_s3;
  assign prefix_parity_error = checked & use_prefix & prefix_parity_bad;

  assign busy = hdr_valid_s1 | valid_s2;

endmodule
