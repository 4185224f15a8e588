// Destination trie level
module trie_level #(
  parameter int LEVEL = 0
) (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_active,
  input  logic        in_v6,
  input  logic        in_parse_ok,
  // Key bytes below LEVEL were used by earlier levels
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] in_key,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]  in_node,
  input  logic [5:0]  in_branch,
  input  logic        in_parity_error,
  input  logic [5:0]  in_slot,
  output logic        busy,
  output logic        out_valid,
  output logic        out_active,
  output logic        out_v6,
  output logic        out_parse_ok,
  output logic [63:0] out_key,
  output logic [2:0]  out_node,
  output logic [5:0]  out_branch,
  output logic        out_parity_error,
  output logic [5:0]  out_slot,
  output logic        level_parity_error,
  input  logic        tp_req,
  input  logic        tp_we,
  input  logic [10:0] tp_addr,
  input  logic [38:0] tp_wdata,
  output logic [38:0] tp_rdata
);

  localparam int KEY_LOW = 8 * LEVEL;
  localparam int KEY_NEXT = 8 * (LEVEL + 1);
  localparam logic V4_HAS_NEXT = (LEVEL < 3);
  localparam logic V6_HAS_NEXT = (LEVEL < 7);
  localparam logic V4_READS = (LEVEL < 4);

  logic        valid_q;
  logic        active_q;
  logic        v6_q;
  logic        parse_ok_q;
  logic [5:0]  branch_q;
  logic        parity_error_q;
  logic [5:0]  slot_q;
  logic        lookup_read;
  logic        ram_enable;
  logic        ram_write;
  logic [10:0] ram_addr;
  logic [38:0] entry;
  logic        entry_parity_bad;
  logic        has_next;

  // Read only for parsed headers and levels within their family
  assign lookup_read = in_valid & in_parse_ok & (V4_READS | in_v6);

  // Select the table port on its own phase
  // Keep the lookup node one mux level from the address pins, because it comes
  // straight from the previous level's read data. The select is a register.
  assign ram_enable = tp_req | lookup_read;
  assign ram_write = tp_req & tp_we;
  assign ram_addr = tp_req ? tp_addr : {in_node, in_key[KEY_LOW +: 8]};

  sram_2048x39 u_table (
    .clk     (clk_free),
    .scan_en (scan_en),
    .enable  (ram_enable),
    .write   (ram_write),
    .addr    (ram_addr),
    .wdata   (tp_wdata),
    .rdata   (entry)
  );

  assign tp_rdata = entry;

  // Register the stage valid
  always_ff @(posedge clk) begin
    if (rst)
      valid_q <= 1'b0;
    else
      valid_q <= in_valid;
  end

  // Register the stage fields
  always_ff @(posedge clk) begin
    active_q <= in_valid & in_active;
    v6_q <= in_v6;
    parse_ok_q <= in_parse_ok;
    branch_q <= in_branch;
    parity_error_q <= in_parity_error;
    slot_q <= in_slot;
  end

  // Keep the key bytes that later levels still need
  generate
    if (LEVEL < 7) begin : g_key
      logic [63:KEY_NEXT] key_q;

      always_ff @(posedge clk) begin
        key_q <= in_key[63:KEY_NEXT];
      end

      assign out_key = {key_q, {KEY_NEXT{1'b0}}};
    end
    else begin : g_no_key
      assign out_key = '0;
    end
  endgenerate

  // Check entry parity
  assign entry_parity_bad = ^entry;
  assign level_parity_error = active_q & entry_parity_bad;

  // Carry the longest match
  assign out_branch = (active_q & entry[10]) ? entry[9:4] : branch_q;
  assign out_parity_error = parity_error_q | level_parity_error;

  // Continue the walk at the child node
  assign has_next = v6_q ? V6_HAS_NEXT : V4_HAS_NEXT;
  assign out_active = active_q & ~entry_parity_bad & entry[3] & has_next;
  assign out_node = entry[2:0];

  assign out_valid = valid_q;
  assign out_v6 = v6_q;
  assign out_parse_ok = parse_ok_q;
  assign out_slot = slot_q;

  assign busy = in_valid | valid_q;

endmodule
