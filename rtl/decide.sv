// Branch and drop decision
module decide
  import ulcl_pkg::*;
(
  input  logic       in_valid,
  input  logic       in_parse_ok,
  input  logic       in_parity_error,
  input  logic [5:0] in_branch,
  input  logic [5:0] in_slot,
  output logic       result_write,
  output logic [5:0] result_slot,
  output logic [5:0] result_branch,
  output logic [2:0] result_drop
);

  assign result_write = in_valid;
  assign result_slot = in_slot;

  // The carry already holds the destination match, else the source branch
  assign result_branch = in_branch;

  // Rank the lookup drops
  always_comb begin
    if (!in_parse_ok)
      result_drop = DROP_PARSE;
    else if (in_parity_error)
      result_drop = DROP_PARITY;
    else
      result_drop = DROP_NONE;
  end

endmodule
