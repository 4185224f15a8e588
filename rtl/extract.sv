// Outer header parse
module extract
  import ulcl_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          hdr_valid_s1,
  input  logic [1023:0] hdr_window_s1,
  input  logic [5:0]    hdr_slot_s1,
  input  logic [23:0]   hdr_meta_s1,
  output logic          busy,
  output logic          key_valid_s4,
  output logic          parse_ok_s4,
  output logic          inner_v6_s4,
  output logic [63:0]   key_s4,
  output logic [63:0]   src64_s4,
  output logic [6:0]    l_old_s4,
  output logic [15:0]   inner_len_s4,
  output logic [5:0]    slot_s4,
  output logic [23:0]   meta_s4
);

  // Word positions (4-byte units) of the inner header and of extension headers.
  // An inner IPv4 header ends inside the window only up to word 27, an inner
  // IPv6 header up to word 22. The first extension header is at word 10 or
  // later, and a chain that moves past word 27 can never end in a valid
  // inner header, so it is flagged as a parse error at once.
  localparam int FIRST_INNER = 9;
  localparam int FIRST_CHAIN = 10;
  localparam int LAST_INNER = 27;
  localparam int LAST_INNER_V6 = 22;
  localparam int FIRST_UDP = 5;
  localparam int LAST_UDP = 15;
  localparam int V6_UDP = 10;
  localparam int WINDOW_LOW = 8 * 4 * FIRST_INNER;

  typedef logic [LAST_INNER:FIRST_CHAIN] chain_vector_t;
  typedef chain_vector_t [LAST_INNER:FIRST_CHAIN] chain_matrix_t;
  typedef logic [LAST_INNER:FIRST_INNER] position_t;

  // Move every one-hot position by one step of the chain
  function automatic chain_vector_t advance(input chain_vector_t position, input chain_matrix_t step);
    chain_vector_t moved;
    moved = '0;
    for (int p = FIRST_CHAIN; p <= LAST_INNER; p++) begin
      moved = moved | ({$bits(chain_vector_t){position[p]}} & step[p]);
    end
    return moved;
  endfunction

  // Cycle E1 to E2

  // Check the outer IP header
  logic [3:0] outer_version;
  logic [3:0] outer_ihl;
  logic       outer_v4;
  logic       outer_v6;
  logic       outer_protocol_ok;

  assign outer_version = hdr_window_s1[7:4];
  assign outer_ihl = hdr_window_s1[3:0];
  assign outer_v4 = outer_version == 4'd4;
  assign outer_v6 = outer_version == 4'd6;
  assign outer_protocol_ok = (outer_v4 & hdr_window_s1[79:72] == 8'd17) | (outer_v6 & hdr_window_s1[55:48] == 8'd17);

  // Check UDP and the GTP-U fixed header at every possible UDP word
  // The UDP header starts at word IHL (IPv4, IHL 5 to 15) or word 10 (IPv6).
  // Each candidate is checked on its own and the result is selected by the
  // decoded position, which is shallower than selecting the fields first.
  logic [LAST_UDP:FIRST_UDP] udp_at;
  logic [LAST_UDP:FIRST_UDP] tunnel_ok_at;
  logic [LAST_UDP:FIRST_UDP] option_at;
  logic [LAST_UDP:FIRST_UDP] extension_at;

  always_comb begin
    for (int u = FIRST_UDP; u <= LAST_UDP; u++) begin
      udp_at[u] = (outer_v4 & outer_ihl == 4'(u)) | (outer_v6 & u == V6_UDP);
      tunnel_ok_at[u] = {hdr_window_s1[8*(4*u+2) +: 8], hdr_window_s1[8*(4*u+3) +: 8]} == GTPU_PORT
                        & hdr_window_s1[8*(4*u+8)+4 +: 4] == 4'b0011
                        & hdr_window_s1[8*(4*u+9) +: 8] == 8'hFF;
      option_at[u] = |hdr_window_s1[8*(4*u+8) +: 3];
      extension_at[u] = hdr_window_s1[8*(4*u+8)+2];
    end
  end

  logic outer_ok;
  logic has_option;
  logic has_extension;

  assign outer_ok = outer_protocol_ok & |(udp_at & tunnel_ok_at);
  assign has_option = |(udp_at & option_at);
  assign has_extension = |(udp_at & extension_at);

  // Place the end of the GTP-U header
  // Without optional fields the inner header follows the 8-byte GTP-U header
  // at word UDP + 4, and with any of E, S and PN the 12-byte one at word
  // UDP + 5. Byte 11 is a next extension type only when E is set, and the
  // extension chain then starts at word UDP + 5.
  position_t     no_option_position;
  position_t     fixed_position;
  chain_vector_t chain_start;

  always_comb begin
    no_option_position = '0;
    chain_start = '0;
    for (int u = FIRST_UDP; u <= LAST_UDP; u++) begin
      no_option_position[u + 4] = udp_at[u];
      chain_start[u + 5] = udp_at[u];
    end
  end

  assign fixed_position = has_option ? {no_option_position[LAST_INNER-1:FIRST_INNER], 1'b0} : no_option_position;

  // Build the extension header step matrix
  // Row p is the position after the element that starts at word p. The next
  // type of that element is the byte just before word p, so an element whose
  // preceding byte is zero is the inner header and stays where it is.
  chain_matrix_t step;
  chain_vector_t chain_bad;

  for (genvar p = FIRST_CHAIN; p <= LAST_INNER; p++) begin : g_step_row
    logic       next_type_set;
    logic [7:0] extension_length;

    assign next_type_set = |hdr_window_s1[8*(4*p-1) +: 8];
    assign extension_length = hdr_window_s1[8*(4*p) +: 8];
    assign chain_bad[p] = next_type_set & (extension_length == 8'd0 | extension_length > 8'(LAST_INNER - p));

    for (genvar q = FIRST_CHAIN; q <= LAST_INNER; q++) begin : g_step_column
      if (q == p) begin : g_stay
        assign step[p][q] = ~next_type_set;
      end else if (q > p) begin : g_move
        assign step[p][q] = next_type_set & extension_length == 8'(q - p);
      end else begin : g_back
        assign step[p][q] = 1'b0;
      end
    end
  end

  // Walk the first two extension headers
  chain_vector_t chain_first;
  chain_vector_t chain_second;
  logic          chain_error_early;

  assign chain_first = advance(chain_start, step);
  assign chain_second = advance(chain_first, step);
  assign chain_error_early = |(chain_start & chain_bad) | |(chain_first & chain_bad);

  // Register the parse state at E2
  logic          valid_s2;
  logic          outer_ok_s2;
  logic          has_extension_s2;
  position_t     fixed_position_s2;
  chain_vector_t chain_s2;
  logic          chain_error_s2;
  chain_matrix_t step_s2;
  chain_vector_t chain_bad_s2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s2 <= 1'b0;
    end else begin
      valid_s2 <= hdr_valid_s1;
    end
  end

  always_ff @(posedge clk) begin
    outer_ok_s2 <= outer_ok;
    has_extension_s2 <= has_extension;
    fixed_position_s2 <= fixed_position;
    chain_s2 <= chain_second;
    chain_error_s2 <= chain_error_early;
    step_s2 <= step;
    chain_bad_s2 <= chain_bad;
  end

  // Hold the inner part of the window until E4
  // A new header reaches E2 at the earliest two edges later, so this copy
  // stays valid through the E3 to E4 cycle in which the fields are selected.
  logic [1023:WINDOW_LOW] window_s2;
  logic [5:0]             slot_s2;
  logic [23:0]            meta_s2;

  always_ff @(posedge clk) begin
    if (hdr_valid_s1) begin
      window_s2 <= hdr_window_s1[1023:WINDOW_LOW];
      slot_s2 <= hdr_slot_s1;
      meta_s2 <= hdr_meta_s1;
    end
  end

  // Cycle E2 to E3

  // Walk the third and fourth extension headers
  chain_vector_t chain_third;
  chain_vector_t chain_fourth;
  logic          chain_error;

  assign chain_third = advance(chain_s2, step_s2);
  assign chain_fourth = advance(chain_third, step_s2);
  assign chain_error = chain_error_s2 | |(chain_s2 & chain_bad_s2) | |(chain_third & chain_bad_s2);

  // Choose the inner header position
  position_t inner_position;

  assign inner_position = has_extension_s2 ? {chain_fourth, 1'b0} : fixed_position_s2;

  // Register the inner position at E3
  logic      valid_s3;
  logic      outer_ok_s3;
  logic      has_extension_s3;
  position_t inner_position_s3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s3 <= 1'b0;
    end else begin
      valid_s3 <= valid_s2;
    end
  end

  always_ff @(posedge clk) begin
    outer_ok_s3 <= outer_ok_s2 & ~(has_extension_s2 & chain_error);
    has_extension_s3 <= has_extension_s2;
    inner_position_s3 <= inner_position;
  end

  // Cycle E3 to E4

  // Classify the inner header at every position
  // A next type still set after the fourth extension header means a fifth.
  position_t     inner_v4_at;
  position_t     inner_v6_at;
  chain_vector_t fifth_at;

  always_comb begin
    for (int p = FIRST_INNER; p <= LAST_INNER; p++) begin
      inner_v4_at[p] = window_s2[8*(4*p)+4 +: 4] == 4'd4;
      inner_v6_at[p] = window_s2[8*(4*p)+4 +: 4] == 4'd6 & p <= LAST_INNER_V6;
    end
    for (int p = FIRST_CHAIN; p <= LAST_INNER; p++) begin
      fifth_at[p] = |window_s2[8*(4*p-1) +: 8];
    end
  end

  logic inner_v4;
  logic inner_v6;
  logic fifth_extension;
  logic parse_ok;

  assign inner_v4 = |(inner_position_s3 & inner_v4_at);
  assign inner_v6 = |(inner_position_s3 & inner_v6_at);
  assign fifth_extension = has_extension_s3 & |(inner_position_s3[LAST_INNER:FIRST_CHAIN] & fifth_at);
  assign parse_ok = outer_ok_s3 & ~fifth_extension & (inner_v4 | inner_v6);

  // Select the inner header fields
  logic [15:0] v4_total_length;
  logic [31:0] v4_destination;
  logic [15:0] v6_payload_length;
  logic [63:0] v6_destination;
  logic [63:0] v6_source;
  logic [4:0]  inner_word;

  always_comb begin
    v4_total_length = '0;
    v4_destination = '0;
    inner_word = '0;
    for (int p = FIRST_INNER; p <= LAST_INNER; p++) begin
      v4_total_length = v4_total_length | ({16{inner_position_s3[p]}} & {window_s2[8*(4*p+2) +: 8], window_s2[8*(4*p+3) +: 8]});
      v4_destination = v4_destination | ({32{inner_position_s3[p]}} & window_s2[8*(4*p+16) +: 32]);
      inner_word = inner_word | ({5{inner_position_s3[p]}} & 5'(p));
    end
    v6_payload_length = '0;
    v6_destination = '0;
    v6_source = '0;
    for (int p = FIRST_INNER; p <= LAST_INNER_V6; p++) begin
      v6_payload_length = v6_payload_length | ({16{inner_position_s3[p]}} & {window_s2[8*(4*p+4) +: 8], window_s2[8*(4*p+5) +: 8]});
      v6_destination = v6_destination | ({64{inner_position_s3[p]}} & window_s2[8*(4*p+24) +: 64]);
      v6_source = v6_source | ({64{inner_position_s3[p]}} & window_s2[8*(4*p+8) +: 64]);
    end
  end

  // Register the key and lengths at E4
  always_ff @(posedge clk) begin
    if (rst) begin
      key_valid_s4 <= 1'b0;
    end else begin
      key_valid_s4 <= valid_s3;
    end
  end

  always_ff @(posedge clk) begin
    parse_ok_s4 <= parse_ok;
    inner_v6_s4 <= inner_v6;
    key_s4 <= inner_v6 ? v6_destination : {32'd0, v4_destination};
    src64_s4 <= v6_source;
    l_old_s4 <= {inner_word, 2'b00};
    inner_len_s4 <= inner_v6 ? v6_payload_length + 16'd40 : v4_total_length;
    slot_s4 <= slot_s2;
    meta_s4 <= meta_s2;
  end

  // Keep the group clock running while any stage holds a header
  assign busy = hdr_valid_s1 | valid_s2 | valid_s3 | key_valid_s4;

endmodule
