// Table port
module table_port (
  input  logic         clk_free,
  input  logic         scan_en,
  input  logic         phase_rst,
  input  logic         ctl_rst,
  input  logic         edge_even,
  input  logic         cmd_req,
  input  logic         cmd_write,
  input  logic [1:0]   select_kind,
  input  logic [2:0]   select_level,
  input  logic [10:0]  select_index,
  input  logic [6:0]   attr_len,
  input  logic         attr_v6,
  input  logic         attr_valid,
  input  logic [3:0]   parity_inject,
  input  logic [511:0] staged_word,
  output logic         cmd_ack,
  output logic         busy,
  output logic         commit_active,
  output logic         read_valid,
  output logic [511:0] read_word,
  output logic [33:0]  read_attr,
  output logic [7:0]   tp_trie_req,
  output logic         tp_ctx_req,
  output logic [7:0]   tp_prefix_req,
  output logic         tp_template_req,
  output logic         tp_we,
  output logic [10:0]  tp_addr,
  output logic [511:0] tp_wdata,
  output logic [33:0]  tp_template_attr,
  input  logic [311:0] trie_rdata,
  input  logic [38:0]  ctx_rdata,
  input  logic [127:0] prefix_rdata,
  input  logic [511:0] template_rdata,
  input  logic [33:0]  template_attr_rdata
);

  localparam logic [1:0] KIND_TRIE     = 2'd0;
  localparam logic [1:0] KIND_CONTEXT  = 2'd1;
  localparam logic [1:0] KIND_TEMPLATE = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  logic         copy;
  logic [38:0]  trie_entry;
  logic [7:0]   prefix_parity;
  logic [37:0]  context_fields;
  logic [38:0]  context_entry;
  logic [15:0]  template_byte_word [10];
  logic [18:0]  csum_sum;
  logic [16:0]  csum_fold;
  logic [15:0]  csum;
  logic [7:0]   template_parity;
  logic [511:0] commit_word;
  logic [33:0]  commit_attr;

  logic         active;
  logic [1:0]   kind;
  logic [2:0]   level;
  logic         first_pending;
  logic         first_even;
  logic         issue_first;
  logic         capture_trie;
  logic         capture_ctx;
  logic         capture_prefix;
  logic         capture_prefix_late;
  logic         capture_template;
  logic [38:0]  trie_read_entry;
  logic         any_request;
  logic         read_cancel;

  // Take a command that no running commit holds back
  // A request raised on the edge that starts the control reset is still
  // taken, in the first cycle of the reset only. Its acknowledge is cleared
  // by the reset, and the request itself is cleared before the reset ends.
  logic ctl_rst_held;

  always_ff @(posedge clk_free) begin
    ctl_rst_held <= ctl_rst;
  end

  assign copy = cmd_req & ~cmd_ack & ~active & ~(ctl_rst & ctl_rst_held);

  // Build the trie entry with its parity
  assign trie_entry = {^staged_word[37:0] ^ parity_inject[0], staged_word[37:0]};

  // Build the context entry, whose bits 20:13 protect the prefix word
  for (genvar j = 0; j < 8; j++) begin : g_prefix_parity
    if (j == 0) begin : g_inject
      assign prefix_parity[j] = ^staged_word[16*j +: 16] ^ parity_inject[2];
    end
    else begin : g_plain
      assign prefix_parity[j] = ^staged_word[16*j +: 16];
    end
  end

  assign context_fields = {17'd0, prefix_parity, staged_word[140:128]};
  assign context_entry  = {^context_fields ^ parity_inject[1], context_fields};

  // Sum template bytes 0 to 19 as big-endian words, without the two length and checksum words
  // The sum and the lane parity are taken from the core-side copy in the cycle
  // after it is loaded, which keeps the adder off the path from the control
  // registers. The template access is at least one edge later.
  for (genvar w = 0; w < 10; w++) begin : g_csum_word
    assign template_byte_word[w] = {tp_wdata[16*w +: 8], tp_wdata[16*w+8 +: 8]};
  end

  assign csum_sum = 19'(template_byte_word[0]) + 19'(template_byte_word[2]) + 19'(template_byte_word[3])
                  + 19'(template_byte_word[4]) + 19'(template_byte_word[6]) + 19'(template_byte_word[7])
                  + 19'(template_byte_word[8]) + 19'(template_byte_word[9]);
  assign csum_fold = 17'(csum_sum[15:0]) + 17'(csum_sum[18:16]);
  assign csum      = csum_fold[15:0] + 16'(csum_fold[16]);

  // Protect each 64-bit lane of the template
  for (genvar j = 0; j < 8; j++) begin : g_template_parity
    if (j == 0) begin : g_inject
      assign template_parity[j] = ^tp_wdata[64*j +: 64] ^ parity_inject[3];
    end
    else begin : g_plain
      assign template_parity[j] = ^tp_wdata[64*j +: 64];
    end
  end

  // Lay out the word, with a context entry in bits 166:128 above its prefix word
  always_comb begin
    commit_word = staged_word;
    case (select_kind)
      KIND_TRIE: begin
        commit_word[38:0] = trie_entry;
      end
      KIND_CONTEXT: begin
        commit_word[166:128] = context_entry;
      end
      default: begin
      end
    endcase
  end

  assign commit_attr = {1'b0, 8'd0, 16'd0, attr_valid, attr_v6, attr_len};

  // Acknowledge the request, and drop the flag on either reset
  always_ff @(posedge clk_free) begin
    if (ctl_rst)
      cmd_ack <= 1'b0;
    else if (copy)
      cmd_ack <= 1'b1;
    else if (!cmd_req)
      cmd_ack <= 1'b0;
  end

  // Copy the command before its first access
  always_ff @(posedge clk_free) begin
    if (copy) begin
      kind    <= select_kind;
      level   <= select_level;
      tp_we   <= cmd_write;
      tp_addr <= select_index;
    end
  end

  // Load the word for a commit, and reuse it for readback data, which a reset
  // can then hide without touching a write commit still in flight
  logic attr_pending;
  logic word_load;
  logic word_clk;

  always_ff @(posedge clk_free) begin
    attr_pending <= copy;
  end

  // Clock the word only on the edges that load it
  // Its 546 flip-flops are otherwise a quarter of the ungated ones, and idle
  // power is judged with the clocks running.
  assign word_load = copy | attr_pending | capture_trie | capture_ctx | capture_prefix_late | capture_template;

  clock_gate u_word_gate (
    .clk         (clk_free),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (copy) begin
      tp_wdata         <= commit_word;
      tp_template_attr <= commit_attr;
    end
    else if (attr_pending) begin
      tp_template_attr[32:9] <= {template_parity, csum};
    end
    else begin
      if (capture_trie)
        tp_wdata[63:0] <= {25'd0, trie_read_entry};
      if (capture_ctx)
        tp_wdata[191:128] <= {25'd0, ctx_rdata};
      if (capture_prefix_late)
        tp_wdata[127:0] <= prefix_rdata;
      if (capture_template) begin
        tp_wdata         <= template_rdata;
        tp_template_attr <= template_attr_rdata;
      end
    end
  end

  assign read_word = tp_wdata;
  assign read_attr = tp_template_attr;

  // Issue the first access in the cycle that ends on the table's own phase
  always_comb begin
    case (kind)
      KIND_TRIE:    first_even = ~level[0];
      KIND_CONTEXT: first_even = 1'b1;
      default:      first_even = 1'b0;
    endcase
  end

  assign issue_first = first_pending & (edge_even != first_even);

  always_ff @(posedge clk_free) begin
    if (phase_rst) begin
      first_pending   <= 1'b0;
      tp_trie_req     <= 8'd0;
      tp_ctx_req      <= 1'b0;
      tp_prefix_req   <= 8'd0;
      tp_template_req <= 1'b0;
    end
    else begin
      first_pending   <= copy ? (select_kind != KIND_RESERVED) : (first_pending & ~issue_first);
      tp_trie_req     <= (issue_first && kind == KIND_TRIE) ? (8'd1 << level) : 8'd0;
      tp_ctx_req      <= issue_first && kind == KIND_CONTEXT;
      tp_template_req <= issue_first && kind == KIND_TEMPLATE;
      tp_prefix_req   <= tp_ctx_req ? (8'd1 << tp_addr[10:8]) : 8'd0;
    end
  end

  // Capture readback data on the edge after each access
  always_ff @(posedge clk_free) begin
    if (phase_rst) begin
      capture_trie     <= 1'b0;
      capture_ctx      <= 1'b0;
      capture_prefix   <= 1'b0;
      capture_prefix_late <= 1'b0;
      capture_template <= 1'b0;
    end
    else begin
      capture_trie     <= (|tp_trie_req) & ~tp_we;
      capture_ctx      <= tp_ctx_req & ~tp_we;
      capture_prefix   <= (|tp_prefix_req) & ~tp_we;
      capture_prefix_late <= capture_prefix;
      capture_template <= tp_template_req & ~tp_we;
    end
  end

  assign trie_read_entry = trie_rdata[39*level +: 39];

  // Show readback data only after a readback that no reset has met
  always_ff @(posedge clk_free) begin
    if (ctl_rst) begin
      read_cancel <= 1'b1;
      read_valid  <= 1'b0;
    end
    else if (copy) begin
      read_cancel <= 1'b0;
      read_valid  <= 1'b0;
    end
    else if ((capture_trie || capture_prefix_late || capture_template) && !read_cancel) begin
      read_valid <= 1'b1;
    end
  end

  // Stay active until the last access or capture edge
  assign any_request = (|tp_trie_req) | tp_ctx_req | (|tp_prefix_req) | tp_template_req;

  always_ff @(posedge clk_free) begin
    if (phase_rst)
      active <= 1'b0;
    else
      active <= copy | first_pending | tp_ctx_req | (any_request & ~tp_we) | capture_prefix;
  end

  assign commit_active = active | copy;
  assign busy          = cmd_ack | active;

endmodule
