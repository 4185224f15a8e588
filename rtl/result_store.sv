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

  logic [63:0] ready;
  logic [5:0]  branch [64];
  logic [2:0]  drop [64];
  logic [6:0]  l_old [64];
  logic [15:0] inner_len [64];
  logic [23:0] meta [64];

  // Store header fields at E5
  always_ff @(posedge clk) begin
    if (early_write) begin
      l_old[early_slot] <= early_l_old;
      inner_len[early_slot] <= early_inner_len;
      meta[early_slot] <= early_meta;
    end
  end

  // Store the decision at E13
  always_ff @(posedge clk) begin
    if (result_write) begin
      branch[result_slot] <= result_branch;
      drop[result_slot] <= result_drop;
    end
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

  // Read the head slot
  assign read_ready = ready[read_slot];
  assign read_branch = branch[read_slot];
  assign read_drop = drop[read_slot];
  assign read_l_old = l_old[read_slot];
  assign read_inner_len = inner_len[read_slot];
  assign read_meta = meta[read_slot];

  // Open the group clock for every write it is about to take
  assign busy = early_write | result_write | release_slot;

endmodule
