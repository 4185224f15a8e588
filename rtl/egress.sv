// Header issue and template store
module egress
  import ulcl_pkg::*;
#(
  parameter int SHIFT_BITS = $clog2((SHIFT_REACH + MAX_GROWTH) / 4 + 1)
) (
  input  logic                  clk,
  input  logic                  clk_free,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  gate_force,
  input  logic                  edge_even,

  output logic [5:0]            read_slot,
  input  logic                  read_ready,
  input  logic [5:0]            read_branch,
  input  logic [2:0]            read_drop,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]            read_l_old,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]           read_inner_len,
  input  logic [23:0]           read_meta,
  output logic                  release_slot,

  output logic                  hold_read,
  output logic [5:0]            hold_raddr,

  input  logic                  tp_template_req,
  input  logic                  tp_we,
  input  logic [5:0]            tp_addr,
  input  logic [511:0]          tp_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [33:0]           tp_template_attr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [511:0]          tp_template_rdata,
  output logic [33:0]           tp_template_attr_rdata,

  output logic                  busy,
  output logic                  drop_event,
  output logic [2:0]            drop_reason,
  output logic                  header_sent,
  output logic                  template_parity_error,

  output logic [511:0]          template_data,
  output logic [SHIFT_BITS-1:0] shift_words,
  output logic [6:0]            header_length,
  output logic                  outer_v6,
  output logic [15:0]           template_csum,
  output logic [15:0]           inner_length,
  output logic [23:0]           header_meta,
  output logic [5:0]            header_branch,
  output logic [7:0]            header_delta,
  output logic                  output_write,
  output logic                  output_load,
  input  logic                  beat_sent,
  input  logic                  last_sent,
  input  logic                  output_busy
);

  localparam int GROWTH_WORDS = MAX_GROWTH / 4;
  localparam int SHIFT_LIMIT = (SHIFT_REACH + MAX_GROWTH) / 4;

  // Template attribute copy, {parity, csum, valid, v6, len}
  // The copy is a packed vector, so synthesis keeps attr_read as a data
  // register rather than folding it into a registered read address.
  logic              attr_clk;
  logic [63:0][32:0] attr_copy;

  // Output credit
  logic [2:0] credit;
  logic       credit_ok;

  // Issue decision
  logic       lookup_drop;
  logic       issue;
  logic       issue_read;

  // Issue stage, registered at E14
  logic       issue_valid;
  logic       issue_with_read;
  logic [2:0] issue_drop;
  logic       issue_reach_error;

  // Check stage, registered at E15
  logic        check_valid;
  logic        check_with_read;
  logic [2:0]  check_reason;
  logic [7:0]  check_parity;
  logic [63:0] byte_parity;

  // Drop stage, registered at E16
  logic       drop_credit;

  // Write the attribute copy on its own clock gate, on the edge that writes both macros
  logic template_write;

  assign template_write = tp_template_req & tp_we;

  clock_gate u_attr_gate (
    .clk         (clk_free),
    .enable      (template_write | gate_force),
    .test_enable (scan_en),
    .gated_clk   (attr_clk)
  );

  always_ff @(posedge attr_clk) begin
    if (template_write)
      attr_copy[tp_addr] <= tp_template_attr[32:0];
  end

  // Decide the issue of the head slot
  // The head entry comes from result_store registers, so the macro enables
  // and addresses below start at a register.
  assign lookup_drop = read_drop != DROP_NONE;
  assign credit_ok = credit[2] | credit[1];
  assign issue = edge_even & read_ready & ~rst & (lookup_drop | credit_ok);
  assign issue_read = issue & ~lookup_drop;

  // Read the hold entry on the issue edge
  assign hold_read = issue_read;
  assign hold_raddr = read_slot;

  // Template macros, bytes 0 to 31 in B0 and 32 to 63 in B1
  logic        template_enable;
  logic [5:0]  template_address;

  assign template_enable = tp_template_req | issue_read;
  assign template_address = tp_template_req ? tp_addr : read_branch;

  sram_64x256 u_template_b0 (
    .clk     (clk_free),
    .scan_en (scan_en),
    .enable  (template_enable),
    .write   (template_write),
    .addr    (template_address),
    .wdata   (tp_wdata[255:0]),
    .rdata   (tp_template_rdata[255:0])
  );

  sram_64x256 u_template_b1 (
    .clk     (clk_free),
    .scan_en (scan_en),
    .enable  (template_enable),
    .write   (template_write),
    .addr    (template_address),
    .wdata   (tp_wdata[511:256]),
    .rdata   (tp_template_rdata[511:256])
  );

  assign template_data = tp_template_rdata;

  // Read the attribute copy with the macros
  // The read register runs on the free clock, because table-port reads come
  // while the egress group clock may be stopped. It serves the issue on even
  // edges and the readback on odd edges, so the header pairs this entry with
  // the template word read on the same edge.
  logic [32:0] attr_selected;
  logic [32:0] attr_read;

  assign attr_selected = attr_copy[template_address];

  always_ff @(posedge clk_free) begin
    if (template_enable)
      attr_read <= attr_selected;
  end

  assign tp_template_attr_rdata = {1'b0, attr_read};

  // Compute the displacement and the reach check before the issue edge
  // They use the same attribute entry that attr_read takes on that edge, so
  // the shifter selects at E15 start from registers.
  logic [4:0]        head_old_words;
  logic [4:0]        head_new_words;
  logic signed [7:0] head_shift;
  logic              head_reach_error;

  // Take the length through its own select on the head branch, so the table
  // port's address mux stays off this path. On an issue edge the table port
  // never addresses the template, so both selects read the same entry.
  logic [63:0][4:0] attr_words;

  for (genvar entry = 0; entry < 64; entry++) begin : g_attr_words
    assign attr_words[entry] = attr_copy[entry][6:2];
  end

  assign head_old_words = read_l_old[6:2];
  assign head_new_words = attr_words[read_branch];
  assign head_shift = 8'(head_old_words) - 8'(head_new_words) + 8'(GROWTH_WORDS);
  assign head_reach_error = head_shift < 0 || head_shift > $signed(8'(SHIFT_LIMIT));

  // Advance the head slot one edge after its release
  // The result store clears the ready flag of read_slot on the same edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= '0;
      release_slot <= 1'b0;
    end
    else begin
      read_slot <= read_slot + 6'(release_slot);
      release_slot <= issue;
    end
  end

  // Count free output places less the beats already issued
  always_ff @(posedge clk) begin
    if (rst)
      credit <= 3'd6;
    else
      credit <= credit - (issue_read ? 3'd2 : 3'd0) + (drop_credit ? 3'd2 : 3'd0) + 3'(beat_sent);
  end

  // Register the issue
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_with_read <= 1'b0;
    end
    else begin
      issue_valid <= issue;
      issue_with_read <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    issue_drop <= read_drop;
    issue_reach_error <= head_reach_error;
    shift_words <= head_shift[SHIFT_BITS-1:0];
    header_delta <= {6'(head_new_words) - 6'(head_old_words), 2'b00};
    inner_length <= read_inner_len;
    header_meta <= read_meta;
    header_branch <= read_branch;
  end

  // Unpack the attributes
  logic issue_template_valid;

  assign template_csum = attr_read[24:9];
  assign issue_template_valid = attr_read[8];
  assign outer_v6 = attr_read[7];
  assign header_length = attr_read[6:0];

  // Rank the drop reasons known at issue
  logic [2:0] issue_reason;

  always_comb begin
    if (!issue_with_read)
      issue_reason = issue_drop;
    else if (!issue_template_valid)
      issue_reason = DROP_TEMPLATE;
    else if (issue_reach_error)
      issue_reason = DROP_REACH;
    else
      issue_reason = DROP_NONE;
  end

  // Register the early outcome and the byte parity of the template word at E15
  // The attribute parity is copied too, because a table-port access on E15
  // reloads attr_read.
  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      check_with_read <= 1'b0;
      output_write <= 1'b0;
    end
    else begin
      check_valid <= issue_valid;
      check_with_read <= issue_with_read;
      output_write <= issue_with_read & (issue_reason == DROP_NONE);
    end
  end

  always_ff @(posedge clk) begin
    check_reason <= issue_valid ? issue_reason : DROP_NONE;
    check_parity <= attr_read[32:25];
    for (int i = 0; i < 64; i++)
      byte_parity[i] <= ^tp_template_rdata[8*i +: 8];
  end

  // Check the template lanes
  logic [7:0] lane_parity;
  logic       parity_error;

  for (genvar j = 0; j < 8; j++) begin : g_lane_parity
    assign lane_parity[j] = ^byte_parity[8*j +: 8];
  end

  assign parity_error = |(lane_parity ^ check_parity);

  // Cancel the output write of a header with a template parity error
  // Only the queue pointers in rewrite take this, the beat data are written
  // from output_write alone.
  assign output_load = output_write & ~parity_error;

  // Register the outcome at E16
  logic [2:0] drop_code;

  assign drop_code = (output_write & parity_error) ? DROP_PARITY : check_reason;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_event <= 1'b0;
      drop_reason <= DROP_NONE;
      drop_credit <= 1'b0;
      template_parity_error <= 1'b0;
    end
    else begin
      drop_event <= check_valid & (drop_code != DROP_NONE);
      drop_reason <= drop_code;
      drop_credit <= check_with_read & (drop_code != DROP_NONE);
      template_parity_error <= output_write & parity_error;
    end
  end

  assign header_sent = last_sent;

  // Keep the group clock running until every pulse has cleared
  // read_ready is a result_store register, so a header decided while this
  // group is idle opens the clock for its issue.
  assign busy = read_ready | issue_valid | release_slot | check_valid | output_write | drop_event | drop_credit | template_parity_error | output_busy;

endmodule
