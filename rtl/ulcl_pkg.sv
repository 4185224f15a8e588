// ULCL shared parameters
package ulcl_pkg;

  // Largest shrink of the outer header, in bytes
  localparam int SHIFT_REACH = 64;

  // Growth is capped by the 64-byte template over the 36-byte shortest outer header
  localparam int MAX_GROWTH = (SHIFT_REACH < 28) ? SHIFT_REACH : 28;

  // Drop reasons
  localparam logic [2:0] DROP_NONE     = 3'd0;
  localparam logic [2:0] DROP_PARSE    = 3'd1;
  localparam logic [2:0] DROP_PARITY   = 3'd2;
  localparam logic [2:0] DROP_TEMPLATE = 3'd3;
  localparam logic [2:0] DROP_REACH    = 3'd4;

  // GTP-U user plane port
  localparam logic [15:0] GTPU_PORT = 16'd2152;

endpackage
