// Header rewrite and output queue
module rewrite
  import ulcl_pkg::*;
#(
  parameter int SHIFT_BITS = $clog2((SHIFT_REACH + MAX_GROWTH) / 4 + 1)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1023:0]         hold_rdata,
  input  logic [511:0]          template_data,
  input  logic [SHIFT_BITS-1:0] shift_words,
  input  logic [6:0]            header_length,
  input  logic                  outer_v6,
  input  logic [15:0]           template_csum,
  input  logic [15:0]           inner_length,
  input  logic [23:0]           header_meta,
  input  logic [5:0]            header_branch,
  input  logic [7:0]            header_delta,
  input  logic                  output_write,
  input  logic                  output_load,

  output logic                  hdr_out_valid,
  input  logic                  hdr_out_ready,
  output logic [511:0]          hdr_out_data,
  output logic                  hdr_out_last,
  output logic [23:0]           hdr_out_meta,
  output logic [5:0]            hdr_out_branch,
  output logic [7:0]            hdr_out_delta,

  output logic                  beat_sent,
  output logic                  last_sent,
  output logic                  busy
);

  localparam int GROWTH_WORDS = MAX_GROWTH / 4;
  localparam int TEMPLATE_WORDS = 16;
  localparam int FINE_BITS = 2;
  localparam int COARSE_STAGES = SHIFT_BITS - FINE_BITS;
  localparam int STAGED_LAST = 31 + (1 << FINE_BITS) - 1;
  localparam int SPAN = STAGED_LAST + (1 << SHIFT_BITS);

  // The shifter builds no output word below 7, because the shortest
  // template (28 bytes) always covers them.
  localparam int FIRST_WORD = 7;

  // Place the window behind the largest growth, zero past byte 127
  logic [SPAN-1:0][31:0] extended;

  for (genvar m = 0; m < SPAN; m++) begin : g_extend
    if (m >= GROWTH_WORDS && m < GROWTH_WORDS + 32) begin : g_window
      assign extended[m] = hold_rdata[32*(m-GROWTH_WORDS) +: 32];
    end
    else begin : g_zero
      assign extended[m] = '0;
    end
  end

  // Shift by the upper bits of the displacement before E15
  logic [SPAN-1:0][31:0] coarse [COARSE_STAGES+1];

  assign coarse[0] = extended;

  for (genvar k = 0; k < COARSE_STAGES; k++) begin : g_coarse
    localparam int STEP = 1 << (SHIFT_BITS - 1 - k);
    for (genvar m = 0; m < SPAN; m++) begin : g_word
      if (m + STEP < SPAN) begin : g_move
        assign coarse[k+1][m] = shift_words[SHIFT_BITS-1-k] ? coarse[k][m+STEP] : coarse[k][m];
      end
      else begin : g_edge
        assign coarse[k+1][m] = shift_words[SHIFT_BITS-1-k] ? 32'd0 : coarse[k][m];
      end
    end
  end

  // Compute the length fields
  // The offsets come from the 7-bit length alone, so each field is one 16-bit add.
  logic [15:0] udp_offset;
  logic [15:0] gtp_offset;
  logic [15:0] total_length;
  logic [15:0] udp_length;
  logic [15:0] gtp_length;

  assign udp_offset = 16'(header_length) - (outer_v6 ? 16'd40 : 16'd20);
  assign gtp_offset = 16'(header_length) - (outer_v6 ? 16'd56 : 16'd36);
  assign total_length = inner_length + 16'(header_length);
  assign udp_length = inner_length + udp_offset;
  assign gtp_length = inner_length + gtp_offset;

  // Fill the length fields into the template, high byte first
  logic [15:0]  total_field;
  logic [15:0]  udp_field;
  logic [15:0]  gtp_field;
  logic [511:0] template_filled;

  assign total_field = {total_length[7:0], total_length[15:8]};
  assign udp_field = {udp_length[7:0], udp_length[15:8]};
  assign gtp_field = {gtp_length[7:0], gtp_length[15:8]};

  always_comb begin
    template_filled = template_data;
    if (outer_v6) begin
      template_filled[8*4 +: 16] = udp_field;
      template_filled[8*44 +: 16] = udp_field;
      template_filled[8*50 +: 16] = gtp_field;
    end
    else begin
      template_filled[8*2 +: 16] = total_field;
      template_filled[8*24 +: 16] = udp_field;
      template_filled[8*30 +: 16] = gtp_field;
    end
  end

  // Register the stage at E15
  logic [31:0]           window_staged [FIRST_WORD:STAGED_LAST];
  logic [511:0]          template_staged;
  logic [15:0]           staged_csum;
  logic                  staged_v6;
  logic [FINE_BITS-1:0]  fine_shift;
  logic [4:0]            template_words;
  logic [23:0]           staged_meta;
  logic [5:0]            staged_branch;
  logic [7:0]            staged_delta;

  always_ff @(posedge clk) begin
    for (int m = FIRST_WORD; m <= STAGED_LAST; m++)
      window_staged[m] <= coarse[COARSE_STAGES][m];
    template_staged <= template_filled;
    staged_csum <= template_csum;
    staged_v6 <= outer_v6;
    fine_shift <= shift_words[FINE_BITS-1:0];
    template_words <= header_length[6:2];
    staged_meta <= header_meta;
    staged_branch <= header_branch;
    staged_delta <= header_delta;
  end

  // Shift by the lower bits of the displacement
  logic [31:0] fine_half [FIRST_WORD:STAGED_LAST];
  logic [31:0] fine_out [FIRST_WORD:STAGED_LAST];

  for (genvar m = FIRST_WORD; m <= STAGED_LAST; m++) begin : g_fine
    if (m + 2 <= STAGED_LAST) begin : g_half
      assign fine_half[m] = fine_shift[1] ? window_staged[m+2] : window_staged[m];
    end
    else begin : g_half_edge
      assign fine_half[m] = fine_shift[1] ? 32'd0 : window_staged[m];
    end
    if (m + 1 <= STAGED_LAST) begin : g_one
      assign fine_out[m] = fine_shift[0] ? fine_half[m+1] : fine_half[m];
    end
    else begin : g_one_edge
      assign fine_out[m] = fine_shift[0] ? 32'd0 : fine_half[m];
    end
  end

  // Fold the IPv4 header checksum into bytes 10 and 11
  // The sum is taken at E16 from the total length already in bytes 2 and 3,
  // so E15 holds one add. Both carry cases are summed at once to avoid a
  // second carry chain for the end-around carry.
  logic [15:0] staged_total;
  logic [16:0] checksum_plain;
  logic [15:0] checksum_carry;
  logic [15:0] header_checksum;
  logic [31:0] checksum_word;

  assign staged_total = {template_staged[16 +: 8], template_staged[24 +: 8]};
  assign checksum_plain = 17'(staged_csum) + 17'(staged_total);
  assign checksum_carry = staged_csum + staged_total + 16'd1;
  assign header_checksum = checksum_plain[16] ? ~checksum_carry : ~checksum_plain[15:0];
  assign checksum_word = staged_v6 ? template_staged[64 +: 32] : {header_checksum[7:0], header_checksum[15:8], template_staged[64 +: 16]};

  // Merge the outer header over the shifted window
  logic [31:0] out_word [32];

  for (genvar j = 0; j < 32; j++) begin : g_merge
    if (j == 2) begin : g_checksum
      assign out_word[j] = checksum_word;
    end
    else if (j < FIRST_WORD) begin : g_template
      assign out_word[j] = template_staged[32*j +: 32];
    end
    else if (j < TEMPLATE_WORDS) begin : g_select
      assign out_word[j] = (5'(j) < template_words) ? template_staged[32*j +: 32] : fine_out[j];
    end
    else begin : g_window
      assign out_word[j] = fine_out[j];
    end
  end

  logic [511:0] new_beat0;
  logic [511:0] new_beat1;
  logic [35:0]  new_side;

  for (genvar j = 0; j < 16; j++) begin : g_beats
    assign new_beat0[32*j +: 32] = out_word[j];
    assign new_beat1[32*j +: 32] = out_word[16+j];
  end

  // The displacement is a whole number of 4-byte words, so its two low bits
  // are always 0 and are not stored (sign-off rtl check, run route-1).
  assign new_side = {staged_meta, staged_branch, staged_delta[7:2]};

  // Output queue of three headers, six beat places
  // The port drives the beat at the read position through a one-hot select
  // of registers. hdr_out_ready moves only the read position, the beat count
  // and the valid and last flags, never the beat registers.
  logic [511:0]    queue_beat0 [3];
  logic [511:0]    queue_beat1 [3];
  logic [35:0]     queue_side [3];
  logic [2:0]      write_select;
  logic [2:0]      read_select;
  logic [31:0][5:0] beat_select;
  logic [2:0]      beat_count;
  logic            pop;

  assign pop = hdr_out_valid & hdr_out_ready;

  // Write every new header into the free entry
  // A cancelled header leaves its copy in a free entry, since write_select
  // does not move.
  for (genvar h = 0; h < 3; h++) begin : g_queue
    always_ff @(posedge clk) begin
      if (output_write && write_select[h]) begin
        queue_beat0[h] <= new_beat0;
        queue_beat1[h] <= new_beat1;
        queue_side[h] <= new_side;
      end
    end
  end

  // Drive the port from the read position
  // beat_select holds one bit per beat place (place 2h + 1 is beat 1 of entry
  // h), so each data bit is a single AND-OR of six registers. Each 16-bit lane
  // has its own copy of the select to keep the fan-out per register at 16, so
  // the path to the east pins has no buffer tree.
  for (genvar lane = 0; lane < 32; lane++) begin : g_port_lane
    logic [5:0] select;

    assign select = beat_select[lane];
    assign hdr_out_data[16*lane +: 16] = ({16{select[0]}} & queue_beat0[0][16*lane +: 16])
                                       | ({16{select[1]}} & queue_beat1[0][16*lane +: 16])
                                       | ({16{select[2]}} & queue_beat0[1][16*lane +: 16])
                                       | ({16{select[3]}} & queue_beat1[1][16*lane +: 16])
                                       | ({16{select[4]}} & queue_beat0[2][16*lane +: 16])
                                       | ({16{select[5]}} & queue_beat1[2][16*lane +: 16]);

    // Rotate each copy from its own value, so synthesis does not merge the
    // copies back into one register.
    always_ff @(posedge clk) begin
      if (rst)
        beat_select[lane] <= 6'b000001;
      else if (pop)
        beat_select[lane] <= {select[4:0], select[5]};
    end
  end

  assign {hdr_out_meta, hdr_out_branch, hdr_out_delta[7:2]} = ({36{read_select[0]}} & queue_side[0])
                                                            | ({36{read_select[1]}} & queue_side[1])
                                                            | ({36{read_select[2]}} & queue_side[2]);
  assign hdr_out_delta[1:0] = 2'b00;

  // Move the positions and the count
  logic [2:0] count_next;

  assign count_next = beat_count + (output_load ? 3'd2 : 3'd0) - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= 3'b001;
      read_select <= 3'b001;
      beat_count <= 3'd0;
      hdr_out_valid <= 1'b0;
      hdr_out_last <= 1'b0;
    end
    else begin
      if (output_load)
        write_select <= {write_select[1:0], write_select[2]};
      if (pop && hdr_out_last)
        read_select <= {read_select[1:0], read_select[2]};
      if (pop)
        hdr_out_last <= ~hdr_out_last;
      beat_count <= count_next;
      hdr_out_valid <= count_next != 3'd0;
    end
  end

  // Report transfers to the credit count and the statistics
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_sent <= 1'b0;
      last_sent <= 1'b0;
    end
    else begin
      beat_sent <= pop;
      last_sent <= pop & hdr_out_last;
    end
  end

  assign busy = hdr_out_valid | beat_sent | last_sent;

endmodule
