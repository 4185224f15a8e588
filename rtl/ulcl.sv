// ULCL slice top
module ulcl (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ctl_rst_n,
  input  logic         scan_en,
  // Scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,
  output logic         ctl_clk_out,
  output logic         ctl_rst_out_n,
  output logic         ctl_irq,
  input  logic         hdr_in_valid,
  output logic         hdr_in_ready,
  input  logic [511:0] hdr_in_data,
  input  logic         hdr_in_last,
  input  logic [10:0]  hdr_in_ctx,
  input  logic [23:0]  hdr_in_meta,
  output logic         hdr_out_valid,
  input  logic         hdr_out_ready,
  output logic [511:0] hdr_out_data,
  output logic         hdr_out_last,
  output logic [23:0]  hdr_out_meta,
  output logic [5:0]   hdr_out_branch,
  output logic [7:0]   hdr_out_delta,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  // Clocks and resets
  logic clk_free;
  logic ctl_clk;
  logic ctl_edge;
  logic core_hold;
  logic rst;
  logic phase_rst;
  logic gate_force;
  logic ctl_rst;
  logic ctl_domain_rst;
  logic axi_enable;

  // Group clocks
  logic extract_clk;
  logic trie_clk;
  logic result_clk;
  logic egress_clk;
  logic hold_stage_clk;
  logic extract_busy;
  logic source_busy;
  logic [7:0] trie_busy;
  logic result_busy;
  logic egress_busy;

  // Ingress
  logic          edge_even;
  logic          ctx_read_valid;
  logic [10:0]   ctx_read_index;
  logic          hdr_valid_s1;
  logic [1023:0] hdr_window_s1;
  logic [10:0]   hdr_ctx_s1;
  logic [23:0]   hdr_meta_s1;
  logic [5:0]    hdr_slot_s1;
  logic          hold_write;
  logic [5:0]    hold_waddr;
  logic [1023:0] hold_wdata;
  logic          framing_error;
  logic          header_accepted;

  // Extract and source match
  logic        key_valid_s4;
  logic        parse_ok_s4;
  logic        inner_v6_s4;
  logic [63:0] key_s4;
  logic [63:0] src64_s4;
  logic [6:0]  l_old_s4;
  logic [15:0] inner_len_s4;
  logic [5:0]  slot_s4;
  logic [23:0] meta_s4;
  logic [5:0]  src_branch;
  logic        ctx_parity_error;
  logic        prefix_parity_error;

  // Trie chain, where index k feeds level k
  logic [8:0]  level_valid;
  // Level 7 has no next level for its walk state
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]  level_active;
  logic [8:0]  level_v6;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  level_parse_ok;
  logic [63:0] level_key [9];
  logic [2:0]  level_node [9];
  logic [5:0]  level_branch [9];
  logic [8:0]  level_parity_error;
  logic [5:0]  level_slot [9];
  logic [7:0]  level_read_parity_error;

  // Decision and result store
  logic        result_write;
  logic [5:0]  result_slot;
  logic [5:0]  result_branch;
  logic [2:0]  result_drop;
  logic [5:0]  read_slot;
  logic        read_ready;
  logic [5:0]  read_branch;
  logic [2:0]  read_drop;
  logic [6:0]  read_l_old;
  logic [15:0] read_inner_len;
  logic [23:0] read_meta;

  // Egress and hold buffer
  logic          release_slot;
  logic          hold_read;
  logic [5:0]    hold_raddr;
  logic [1023:0] hold_rdata;
  logic          drop_event;
  logic [2:0]    drop_reason;
  logic          header_sent;
  logic          template_parity_error;

  // Egress to rewrite
  logic [511:0]  template_data;
  logic [$clog2((ulcl_pkg::SHIFT_REACH + ulcl_pkg::MAX_GROWTH) / 4 + 1)-1:0] shift_words;
  logic [6:0]    header_length;
  logic          outer_v6;
  logic [15:0]   template_csum;
  logic [15:0]   inner_length;
  logic [23:0]   header_meta;
  logic [5:0]    header_branch;
  logic [7:0]    header_delta;
  logic          output_write;
  logic          output_load;
  logic          beat_sent;
  logic          last_sent;
  logic          output_busy;

  // Table port bus
  logic [7:0]   tp_trie_req;
  logic         tp_ctx_req;
  logic [7:0]   tp_prefix_req;
  logic         tp_template_req;
  logic         tp_we;
  logic [10:0]  tp_addr;
  logic [511:0] tp_wdata;
  logic [33:0]  tp_template_attr;
  logic [311:0] tp_trie_rdata;
  logic [38:0]  tp_ctx_rdata;
  logic [127:0] tp_prefix_rdata;
  logic [511:0] tp_template_rdata;
  logic [33:0]  tp_template_attr_rdata;

  // Control side
  logic         cmd_req;
  logic         cmd_write;
  logic [1:0]   select_kind;
  logic [2:0]   select_level;
  logic [10:0]  select_index;
  logic [6:0]   attr_len;
  logic         attr_v6;
  logic         attr_valid;
  logic [3:0]   parity_inject;
  logic [511:0] staged_word;
  logic         cmd_ack;
  logic         table_busy;
  logic         commit_active;
  logic         read_valid;
  logic [511:0] read_word;
  logic [33:0]  read_attr;
  logic [10:0]  status_clear;
  logic [10:0]  irq_enable;
  logic [10:0]  parity_status;
  logic [31:0]  headers_in;
  logic [31:0]  headers_out;
  logic [31:0]  drop_framing;
  logic [31:0]  drop_parse;
  logic [31:0]  drop_parity;
  logic [31:0]  drop_reach;
  logic [31:0]  drop_template;

  assign clk_free = core_clk;
  assign scan_out = 16'd0;

  // Resets and the control clock
  reset_ctrl u_reset_ctrl (
    .clk_free      (clk_free),
    .ctl_clk       (ctl_clk),
    .core_rst_n    (core_rst_n),
    .ctl_rst_n     (ctl_rst_n),
    .ctl_edge      (ctl_edge),
    .commit_active (commit_active),
    .core_hold     (core_hold),
    .rst           (rst),
    .phase_rst     (phase_rst),
    .gate_force    (gate_force),
    .ctl_rst        (ctl_rst),
    .ctl_domain_rst (ctl_domain_rst),
    .axi_enable     (axi_enable),
    .ctl_rst_out_n  (ctl_rst_out_n)
  );

  clock_div u_clock_div (
    .clk_free    (clk_free),
    .scan_en     (scan_en),
    .hold        (rst),
    .ctl_edge    (ctl_edge),
    .ctl_clk     (ctl_clk),
    .ctl_clk_out (ctl_clk_out)
  );

  // Open each group gate while the group holds a header, and through a core reset
  clock_gate u_extract_gate (
    .clk         (clk_free),
    .enable      (extract_busy | source_busy | gate_force),
    .test_enable (scan_en),
    .gated_clk   (extract_clk)
  );

  clock_gate u_trie_gate (
    .clk         (clk_free),
    .enable      ((|trie_busy) | gate_force),
    .test_enable (scan_en),
    .gated_clk   (trie_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk_free),
    .enable      (result_busy | gate_force),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  clock_gate u_egress_gate (
    .clk         (clk_free),
    .enable      (egress_busy | gate_force),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  // Open the hold buffer's write staging register only in the cycle that
  // stages a header
  clock_gate u_hold_stage_gate (
    .clk         (clk_free),
    .enable      (hdr_valid_s1),
    .test_enable (scan_en),
    .gated_clk   (hold_stage_clk)
  );

  // Header input and admission
  ingress u_ingress (
    .clk_free        (clk_free),
    .clk_hold_stage  (hold_stage_clk),
    .rst             (rst),
    .phase_rst       (phase_rst),
    .reset_seen      (core_hold),
    .edge_even       (edge_even),
    .hdr_in_valid    (hdr_in_valid),
    .hdr_in_ready    (hdr_in_ready),
    .hdr_in_data     (hdr_in_data),
    .hdr_in_last     (hdr_in_last),
    .hdr_in_ctx      (hdr_in_ctx),
    .hdr_in_meta     (hdr_in_meta),
    .ctx_read_valid  (ctx_read_valid),
    .ctx_read_index  (ctx_read_index),
    .hdr_valid_s1    (hdr_valid_s1),
    .hdr_window_s1   (hdr_window_s1),
    .hdr_ctx_s1      (hdr_ctx_s1),
    .hdr_meta_s1     (hdr_meta_s1),
    .hdr_slot_s1     (hdr_slot_s1),
    .hold_write      (hold_write),
    .hold_waddr      (hold_waddr),
    .hold_wdata      (hold_wdata),
    .release_slot    (release_slot),
    .framing_error   (framing_error),
    .header_accepted (header_accepted)
  );

  // Outer header parse
  extract u_extract (
    .clk           (extract_clk),
    .rst           (rst),
    .hdr_valid_s1  (hdr_valid_s1),
    .hdr_window_s1 (hdr_window_s1),
    .hdr_slot_s1   (hdr_slot_s1),
    .hdr_meta_s1   (hdr_meta_s1),
    .busy          (extract_busy),
    .key_valid_s4  (key_valid_s4),
    .parse_ok_s4   (parse_ok_s4),
    .inner_v6_s4   (inner_v6_s4),
    .key_s4        (key_s4),
    .src64_s4      (src64_s4),
    .l_old_s4      (l_old_s4),
    .inner_len_s4  (inner_len_s4),
    .slot_s4       (slot_s4),
    .meta_s4       (meta_s4)
  );

  // Context and source prefix
  source_match u_source_match (
    .clk                 (extract_clk),
    .clk_free            (clk_free),
    .rst                 (rst),
    .scan_en             (scan_en),
    .ctx_read_valid      (ctx_read_valid),
    .ctx_read_index      (ctx_read_index),
    .edge_even           (edge_even),
    .hdr_valid_s1        (hdr_valid_s1),
    .hdr_ctx_s1          (hdr_ctx_s1),
    .key_valid_s4        (key_valid_s4),
    .parse_ok_s4         (parse_ok_s4),
    .inner_v6_s4         (inner_v6_s4),
    .src64_s4            (src64_s4),
    .busy                (source_busy),
    .src_branch          (src_branch),
    .ctx_parity_error    (ctx_parity_error),
    .prefix_parity_error (prefix_parity_error),
    .tp_ctx_req          (tp_ctx_req),
    .tp_prefix_req       (tp_prefix_req),
    .tp_we               (tp_we),
    .tp_addr             (tp_addr),
    .tp_wdata            (tp_wdata),
    .tp_ctx_rdata        (tp_ctx_rdata),
    .tp_prefix_rdata     (tp_prefix_rdata)
  );

  // Destination trie, one level per cycle
  assign level_valid[0]        = key_valid_s4;
  assign level_active[0]       = parse_ok_s4;
  assign level_v6[0]           = inner_v6_s4;
  assign level_parse_ok[0]     = parse_ok_s4;
  assign level_key[0]          = key_s4;
  assign level_node[0]         = {2'b00, inner_v6_s4};
  assign level_branch[0]       = src_branch;
  assign level_parity_error[0] = ctx_parity_error | prefix_parity_error;
  assign level_slot[0]         = slot_s4;

  for (genvar k = 0; k < 8; k++) begin : g_trie
    trie_level #(
      .LEVEL (k)
    ) u_level (
      .clk                (trie_clk),
      .clk_free           (clk_free),
      .rst                (rst),
      .scan_en            (scan_en),
      .in_valid           (level_valid[k]),
      .in_active          (level_active[k]),
      .in_v6              (level_v6[k]),
      .in_parse_ok        (level_parse_ok[k]),
      .in_key             (level_key[k]),
      .in_node            (level_node[k]),
      .in_branch          (level_branch[k]),
      .in_parity_error    (level_parity_error[k]),
      .in_slot            (level_slot[k]),
      .busy               (trie_busy[k]),
      .out_valid          (level_valid[k+1]),
      .out_active         (level_active[k+1]),
      .out_v6             (level_v6[k+1]),
      .out_parse_ok       (level_parse_ok[k+1]),
      .out_key            (level_key[k+1]),
      .out_node           (level_node[k+1]),
      .out_branch         (level_branch[k+1]),
      .out_parity_error   (level_parity_error[k+1]),
      .out_slot           (level_slot[k+1]),
      .level_parity_error (level_read_parity_error[k]),
      .tp_req             (tp_trie_req[k]),
      .tp_we              (tp_we),
      .tp_addr            (tp_addr),
      .tp_wdata           (tp_wdata[38:0]),
      .tp_rdata           (tp_trie_rdata[39*k +: 39])
    );
  end

  // Branch and drop decision
  decide u_decide (
    .in_valid        (level_valid[8]),
    .in_parse_ok     (level_parse_ok[8]),
    .in_parity_error (level_parity_error[8]),
    .in_branch       (level_branch[8]),
    .in_slot         (level_slot[8]),
    .result_write    (result_write),
    .result_slot     (result_slot),
    .result_branch   (result_branch),
    .result_drop     (result_drop)
  );

  result_store u_result_store (
    .clk             (result_clk),
    .rst             (rst),
    .early_write     (key_valid_s4),
    .early_slot      (slot_s4),
    .early_l_old     (l_old_s4),
    .early_inner_len (inner_len_s4),
    .early_meta      (meta_s4),
    .result_write    (result_write),
    .result_slot     (result_slot),
    .result_branch   (result_branch),
    .result_drop     (result_drop),
    .read_slot       (read_slot),
    .read_ready      (read_ready),
    .read_branch     (read_branch),
    .read_drop       (read_drop),
    .read_l_old      (read_l_old),
    .read_inner_len  (read_inner_len),
    .read_meta       (read_meta),
    .release_slot    (release_slot),
    .busy            (result_busy)
  );

  // Header hold buffer
  hold_buffer u_hold_buffer (
    .clk_free   (clk_free),
    .scan_en    (scan_en),
    .hold_write (hold_write),
    .hold_waddr (hold_waddr),
    .hold_wdata (hold_wdata),
    .hold_read  (hold_read),
    .hold_raddr (hold_raddr),
    .hold_rdata (hold_rdata)
  );

  // Issue, template read and output
  egress u_egress (
    .clk                    (egress_clk),
    .clk_free               (clk_free),
    .rst                    (rst),
    .scan_en                (scan_en),
    .gate_force             (gate_force),
    .edge_even              (edge_even),
    .read_slot              (read_slot),
    .read_ready             (read_ready),
    .read_branch            (read_branch),
    .read_drop              (read_drop),
    .read_l_old             (read_l_old),
    .read_inner_len         (read_inner_len),
    .read_meta              (read_meta),
    .release_slot           (release_slot),
    .hold_read              (hold_read),
    .hold_raddr             (hold_raddr),
    .tp_template_req        (tp_template_req),
    .tp_we                  (tp_we),
    .tp_addr                (tp_addr[5:0]),
    .tp_wdata               (tp_wdata),
    .tp_template_attr       (tp_template_attr),
    .tp_template_rdata      (tp_template_rdata),
    .tp_template_attr_rdata (tp_template_attr_rdata),
    .busy                   (egress_busy),
    .drop_event             (drop_event),
    .drop_reason            (drop_reason),
    .header_sent            (header_sent),
    .template_parity_error  (template_parity_error),
    .template_data          (template_data),
    .shift_words            (shift_words),
    .header_length          (header_length),
    .outer_v6               (outer_v6),
    .template_csum          (template_csum),
    .inner_length           (inner_length),
    .header_meta            (header_meta),
    .header_branch          (header_branch),
    .header_delta           (header_delta),
    .output_write           (output_write),
    .output_load            (output_load),
    .beat_sent              (beat_sent),
    .last_sent              (last_sent),
    .output_busy            (output_busy)
  );

  rewrite u_rewrite (
    .clk            (egress_clk),
    .rst            (rst),
    .hold_rdata     (hold_rdata),
    .template_data  (template_data),
    .shift_words    (shift_words),
    .header_length  (header_length),
    .outer_v6       (outer_v6),
    .template_csum  (template_csum),
    .inner_length   (inner_length),
    .header_meta    (header_meta),
    .header_branch  (header_branch),
    .header_delta   (header_delta),
    .output_write   (output_write),
    .output_load    (output_load),
    .hdr_out_valid  (hdr_out_valid),
    .hdr_out_ready  (hdr_out_ready),
    .hdr_out_data   (hdr_out_data),
    .hdr_out_last   (hdr_out_last),
    .hdr_out_meta   (hdr_out_meta),
    .hdr_out_branch (hdr_out_branch),
    .hdr_out_delta  (hdr_out_delta),
    .beat_sent      (beat_sent),
    .last_sent      (last_sent),
    .busy           (output_busy)
  );

  // Table port
  table_port u_table_port (
    .clk_free            (clk_free),
    .scan_en             (scan_en),
    .phase_rst           (phase_rst),
    .ctl_rst             (ctl_rst),
    .edge_even           (edge_even),
    .cmd_req             (cmd_req),
    .cmd_write           (cmd_write),
    .select_kind         (select_kind),
    .select_level        (select_level),
    .select_index        (select_index),
    .attr_len            (attr_len),
    .attr_v6             (attr_v6),
    .attr_valid          (attr_valid),
    .parity_inject       (parity_inject),
    .staged_word         (staged_word),
    .cmd_ack             (cmd_ack),
    .busy                (table_busy),
    .commit_active       (commit_active),
    .read_valid          (read_valid),
    .read_word           (read_word),
    .read_attr           (read_attr),
    .tp_trie_req         (tp_trie_req),
    .tp_ctx_req          (tp_ctx_req),
    .tp_prefix_req       (tp_prefix_req),
    .tp_template_req     (tp_template_req),
    .tp_we               (tp_we),
    .tp_addr             (tp_addr),
    .tp_wdata            (tp_wdata),
    .tp_template_attr    (tp_template_attr),
    .trie_rdata          (tp_trie_rdata),
    .ctx_rdata           (tp_ctx_rdata),
    .prefix_rdata        (tp_prefix_rdata),
    .template_rdata      (tp_template_rdata),
    .template_attr_rdata (tp_template_attr_rdata)
  );

  // Statistics
  stats u_stats (
    .clk_free              (clk_free),
    .rst                   (rst),
    .ctl_edge              (ctl_edge),
    .header_accepted       (header_accepted),
    .framing_error         (framing_error),
    .header_sent           (header_sent),
    .drop_event            (drop_event),
    .drop_reason           (drop_reason),
    .level_parity_error    (level_read_parity_error),
    .ctx_parity_error      (ctx_parity_error),
    .prefix_parity_error   (prefix_parity_error),
    .template_parity_error (template_parity_error),
    .status_clear          (status_clear),
    .irq_enable            (irq_enable),
    .headers_in            (headers_in),
    .headers_out           (headers_out),
    .drop_framing          (drop_framing),
    .drop_parse            (drop_parse),
    .drop_parity           (drop_parity),
    .drop_reach            (drop_reach),
    .drop_template         (drop_template),
    .parity_status         (parity_status),
    .ctl_irq               (ctl_irq)
  );

  // AXI4-Lite registers on ctl_clk
  ctl_regs u_ctl_regs (
    .ctl_clk       (ctl_clk),
    .ctl_rst       (ctl_domain_rst),
    .axi_enable    (axi_enable),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .cmd_req       (cmd_req),
    .cmd_write     (cmd_write),
    .select_kind   (select_kind),
    .select_level  (select_level),
    .select_index  (select_index),
    .attr_len      (attr_len),
    .attr_v6       (attr_v6),
    .attr_valid    (attr_valid),
    .parity_inject (parity_inject),
    .staged_word   (staged_word),
    .cmd_ack       (cmd_ack),
    .table_busy    (table_busy),
    .read_valid    (read_valid),
    .read_word     (read_word),
    .read_attr     (read_attr),
    .status_clear  (status_clear),
    .irq_enable    (irq_enable),
    .parity_status (parity_status),
    .headers_in    (headers_in),
    .headers_out   (headers_out),
    .drop_framing  (drop_framing),
    .drop_parse    (drop_parse),
    .drop_parity   (drop_parity),
    .drop_reach    (drop_reach),
    .drop_template (drop_template)
  );

endmodule
