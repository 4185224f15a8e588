// Lookup result store
module result_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        early_write,
  input  logic [5:0]  early_slot,
  input  logic [6:0]  early_l_old,
  input  logic [15:0] early_inner_len,
  input  logic [23:0] early_meta,
  input  logic        result_write,
  input  logic [5:0]  result_slot,
  input  logic [5:0]  result_branch,
  input  logic [2:0]  result_drop,
  input  logic [5:0]  read_slot,
  output logic        read_ready,
  output logic [5:0]  read_branch,
  output logic [2:0]  read_drop,
  output logic [6:0]  read_l_old,
  output logic [15:0] read_inner_len,
  output logic [23:0] read_meta,
  input  logic        release_slot,
  output logic        busy
);

  // Branch and drop codes are packed vectors, so synthesis keeps the head
  // registers after the read select instead of moving them to its address.
  logic [63:0]       ready;
  logic [63:0][5:0]  branch;
  logic [63:0][2:0]  drop;
  // The old header length is a whole number of 4-byte words, so its two low
  // bits are always 0 and only bits 6 to 2 are stored (sign-off rtl check,
  // run route-1: synthesis kept the two constant bits as 128 flip-flops).
  logic [6:2]        l_old [64];
  logic [15:0]       inner_len [64];
  logic [23:0]       meta [64];

  // Store header fields at E5
  always_ff @(posedge clk) begin
    if (early_write) begin
      l_old[early_slot] <= early_l_old[6:2];
      inner_len[early_slot] <= early_inner_len;
      meta[early_slot] <= early_meta;
    end
  end

  // Find the slot that is the head after this edge
  // The head pointer itself is the egress register read_slot, which steps on
  // the edge that ends the release cycle.
  logic [5:0] next_slot;

  assign next_slot = read_slot + 6'(release_slot);

  // Hold the drop code one edge before storing it
  // The code carries the parity check of trie level 7's read data, so it goes
  // into a single register at E13 and reaches the array at E14, away from the
  // 64-entry write fan-out.
  logic       late_valid;
  logic       late_head;
  logic [5:0] late_slot;
  logic [2:0] late_drop;

  always_ff @(posedge clk) begin
    if (rst)
      late_valid <= 1'b0;
    else
      late_valid <= result_write;
  end

  always_ff @(posedge clk) begin
    late_slot <= result_slot;
    late_drop <= result_drop;
    late_head <= result_slot == next_slot;
  end

  // Store the decision, branch at E13 and drop code at E14
  always_ff @(posedge clk) begin
    if (result_write)
      branch[result_slot] <= result_branch;
  end

  always_ff @(posedge clk) begin
    if (late_valid)
      drop[late_slot] <= late_drop;
  end

  // Track ready slots
  // A slot is written again only after its release, so the set is placed last
  // and wins should both name the same slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= '0;
    end
    else begin
      if (release_slot)
        ready[read_slot] <= 1'b0;
      if (result_write)
        ready[result_slot] <= 1'b1;
    end
  end

  // Register the head entry
  // Each load takes the write of the same edge as a bypass. The clock runs on
  // every edge that changes the arrays or the head pointer, so the registers
  // always match the head slot.
  logic       head_ready;
  logic [5:0] head_branch;
  logic [2:0] head_drop;

  always_ff @(posedge clk) begin
    if (rst)
      head_ready <= 1'b0;
    else
      head_ready <= ready[next_slot] | (result_write & (result_slot == next_slot));
  end

  always_ff @(posedge clk) begin
    if (result_write && result_slot == next_slot)
      head_branch <= result_branch;
    else
      head_branch <= branch[next_slot];
    if (late_valid && late_slot == next_slot)
      head_drop <= late_drop;
    else
      head_drop <= drop[next_slot];
  end

  // Read the head slot
  assign read_ready = head_ready;
  assign read_branch = head_branch;
  assign read_drop = (late_valid & late_head) ? late_drop : head_drop;
  assign read_l_old = {l_old[read_slot], 2'b00};
  assign read_inner_len = inner_len[read_slot];
  assign read_meta = meta[read_slot];

  // Open the group clock for every write it is about to take
  assign busy = early_write | result_write | release_slot | late_valid;

endmodule
