// ULCL top-level testbench
`timescale 1ns/1ps

package ulcl_stimulus;

  import ulcl_pkg::*;
  import ulcl_model::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARITY_STATUS = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] REG_PARITY_INJECT = 12'h00C;
  localparam logic [11:0] REG_TABLE_SELECT = 12'h010;
  localparam logic [11:0] REG_TABLE_COMMAND = 12'h014;
  localparam logic [11:0] REG_TEMPLATE_ATTR = 12'h018;
  localparam logic [11:0] REG_HEADERS_IN = 12'h020;
  localparam logic [11:0] REG_TABLE_WDATA = 12'h040;
  localparam logic [11:0] REG_TABLE_RDATA = 12'h080;
  localparam logic [11:0] REG_TABLE_RATTR = 12'h0C0;
  localparam logic [11:0] REG_TABLE_RCSUM = 12'h0C4;
  localparam logic [31:0] ID_VALUE = 32'h554C_0100;

  localparam int COUNTER_HEADERS_IN = 0;
  localparam int COUNTER_HEADERS_OUT = 1;
  localparam int COUNTER_FRAMING = 2;
  localparam int COUNTER_PARSE = 3;
  localparam int COUNTER_PARITY = 4;
  localparam int COUNTER_REACH = 5;
  localparam int COUNTER_TEMPLATE = 6;

  localparam int SINK_ALWAYS = 0;
  localparam int SINK_HALF = 1;
  localparam int SINK_RANDOM = 2;
  localparam int SINK_OFF = 3;

  typedef struct {
    logic [511:0] data;
    bit           last;
    logic [10:0]  ctx;
    logic [23:0]  meta;
    int           gap;
  } beat_t;

  localparam int OP_WRITE = 0;
  localparam int OP_EXPECT = 1;
  localparam int OP_COMMIT = 2;
  localparam int OP_POLL = 3;
  localparam int OP_READBACK = 4;
  localparam int OP_STATUS = 5;

  typedef struct {
    int          kind;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    logic [31:0] mask;
    int          table_kind;
    int          level;
    int          index;
    int          word;
    int          delay_a;
    int          delay_b;
    int          delay_c;
    string       what;
  } op_t;

  typedef struct {
    bit          outer_v6;
    int          ihl;
    bit          gtp_optional;
    int          extensions;
    int          extension_length [5];
    bit          inner_v6;
    logic [63:0] dest;
    logic [63:0] source;
    int          inner_len;
    int          error;
  } header_spec_t;

  localparam int ERROR_NONE = 0;
  localparam int ERROR_OUTER_VERSION = 1;
  localparam int ERROR_IHL = 2;
  localparam int ERROR_PROTOCOL = 3;
  localparam int ERROR_PORT = 4;
  localparam int ERROR_GTP_VERSION = 5;
  localparam int ERROR_GTP_PT = 6;
  localparam int ERROR_MESSAGE = 7;
  localparam int ERROR_EXTENSION_ZERO = 8;
  localparam int ERROR_FIVE_EXTENSIONS = 9;
  localparam int ERROR_INNER_VERSION = 10;
  localparam int ERROR_INNER_OUTSIDE = 11;
  localparam int ERROR_KINDS = 12;

  typedef struct {
    bit          v6;
    logic [63:0] key;
    int          length;
    int          branch;
  } route_t;

  localparam int CONTEXT_PLAIN = 'h012;
  localparam int CONTEXT_A = 'h523;
  localparam int CONTEXT_B = 'h5A0;
  localparam int CONTEXT_BOTH = 'h7FF;
  localparam int CONTEXT_C = 'h100;
  localparam int CONTEXT_PLAIN2 = 'h0A5;

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] value, logic [3:0] strb);
    logic [31:0] result;
    for (int b = 0; b < 4; b++)
      result[8*b +: 8] = strb[b] ? value[8*b +: 8] : old_value[8*b +: 8];
    return result;
  endfunction

  function automatic void put_byte(ref window_t window, input int i, input logic [7:0] value);
    if (i >= 0 && i < 128)
      window[8*i +: 8] = value;
  endfunction

  function automatic logic [63:0] bytes_key(logic [7:0] b0, logic [7:0] b1, logic [7:0] b2, logic [7:0] b3,
                                            logic [7:0] b4 = 0, logic [7:0] b5 = 0, logic [7:0] b6 = 0,
                                            logic [7:0] b7 = 0);
    return {b7, b6, b5, b4, b3, b2, b1, b0};
  endfunction

  class stimulus;
    ulcl_reference model;

    op_t ops [$];
    logic [31:0] planned_staged [16];
    logic [31:0] planned_select = '0;
    logic [31:0] planned_attr = '0;
    logic [23:0] meta_counter = 24'h000100;
    route_t      routes [$];
    logic [63:0] keys_v4 [$];
    logic [63:0] keys_v6 [$];
    logic [37:0] trie_plan [int];
    int          next_node [8];
    logic [63:0] prefix_a_local = bytes_key(8'h20, 8'h01, 8'h0d, 8'hb8, 8'h01, 8'h00, 8'h00, 8'h01);
    logic [63:0] prefix_a_central = bytes_key(8'h20, 8'h01, 8'h0d, 8'hb8, 8'h02, 8'h00, 8'h00, 8'h01);
    logic [63:0] prefix_b_local = bytes_key(8'h20, 8'h01, 8'h0d, 8'hb8, 8'h03, 8'h00, 8'h00, 8'h05);
    logic [63:0] prefix_b_central = bytes_key(8'h20, 8'h01, 8'h0d, 8'hb8, 8'h04, 8'h00, 8'h00, 8'h05);
    logic [63:0] prefix_both = bytes_key(8'h26, 8'h00, 8'h1f, 8'h18, 8'h00, 8'h00, 8'hbe, 8'hef);
    logic [63:0] prefix_c_local = bytes_key(8'h2a, 8'h02, 8'h00, 8'h10, 8'h00, 8'h20, 8'h00, 8'h30);
    logic [63:0] prefix_c_central = bytes_key(8'h2a, 8'h02, 8'h00, 8'h10, 8'h00, 8'h20, 8'h00, 8'h31);

    int contexts [$] = '{CONTEXT_PLAIN, CONTEXT_A, CONTEXT_B, CONTEXT_BOTH, CONTEXT_C, CONTEXT_PLAIN2};
    beat_t     tx_beats [$];

    function new(ulcl_reference reference);
      model = reference;
      for (int i = 0; i < 16; i++)
        planned_staged[i] = '0;
    endfunction

    function void reset_planned();
      for (int i = 0; i < 16; i++)
        planned_staged[i] = '0;
      planned_select = '0;
      planned_attr = '0;
    endfunction

    function op_t new_op(int kind, logic [11:0] addr);
      op_t op;
      op.kind = kind;
      op.addr = addr;
      op.data = '0;
      op.strb = 4'hF;
      op.mask = '1;
      op.table_kind = 0;
      op.level = 0;
      op.index = 0;
      op.word = 0;
      op.delay_a = 0;
      op.delay_b = 0;
      op.delay_c = 0;
      op.what = "";
      return op;
    endfunction

    function void reg_write(logic [11:0] addr, logic [31:0] value, logic [3:0] strb = 4'hF, int aw_delay = 0,
                                      int w_delay = 0, int b_delay = 0);
      op_t op;
      op = new_op(OP_WRITE, addr);
      op.data = value;
      op.strb = strb;
      op.delay_a = aw_delay;
      op.delay_b = w_delay;
      op.delay_c = b_delay;
      ops.push_back(op);
      if (addr >= REG_TABLE_WDATA && addr < REG_TABLE_RDATA)
        planned_staged[(addr - REG_TABLE_WDATA) >> 2] = merge(planned_staged[(addr - REG_TABLE_WDATA) >> 2], value, strb);
      else if (addr == REG_TABLE_SELECT)
        planned_select = merge(planned_select, value, strb);
      else if (addr == REG_TEMPLATE_ATTR)
        planned_attr = merge(planned_attr, value, strb);
    endfunction

    function void expect_read(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = '1, string what = "",
                                        int ar_delay = 0, int r_delay = 0);
      op_t op;
      op = new_op(OP_EXPECT, addr);
      op.data = value;
      op.mask = mask;
      op.what = what;
      op.delay_a = ar_delay;
      op.delay_b = r_delay;
      ops.push_back(op);
    endfunction

    function void stage_word(int i, logic [31:0] value);
      if (planned_staged[i] !== value)
        reg_write(REG_TABLE_WDATA + 12'(4 * i), value);
    endfunction

    function void set_select(int kind, int level, int index);
      logic [31:0] value;
      value = (32'(kind) << 16) | (32'(level) << 12) | 32'(index);
      if (planned_select !== value)
        reg_write(REG_TABLE_SELECT, value);
    endfunction

    function void wait_not_busy();
      ops.push_back(new_op(OP_POLL, REG_TABLE_COMMAND));
    endfunction

    // Commit the staged word; with no poll the commit is left open for the test to close
    function void commit_selected(bit poll = 1);
      ops.push_back(new_op(OP_COMMIT, REG_TABLE_COMMAND));
      if (poll)
        wait_not_busy();
    endfunction

    // Stage an entry and select it, without a command
    function void stage_trie(int level, int index, logic [37:0] body);
      set_select(KIND_TRIE, level, index);
      stage_word(0, body[31:0]);
      stage_word(1, {26'h0, body[37:32]});
    endfunction

    function void stage_context(int index, logic [5:0] local_branch, logic [5:0] central_branch, bit multihomed,
                                logic [63:0] local_prefix, logic [63:0] central_prefix);
      set_select(KIND_CONTEXT, 0, index);
      stage_word(0, local_prefix[31:0]);
      stage_word(1, local_prefix[63:32]);
      stage_word(2, central_prefix[31:0]);
      stage_word(3, central_prefix[63:32]);
      stage_word(4, {19'h0, multihomed, central_branch, local_branch});
    endfunction

    function void stage_template(int branch, logic [511:0] data, int length, bit v6, bit valid);
      logic [31:0] value;
      set_select(KIND_TEMPLATE, 0, branch);
      for (int i = 0; i < 16; i++)
        stage_word(i, data[32*i +: 32]);
      value = {22'h0, valid, v6, 1'b0, 7'(length)};
      if (planned_attr !== value)
        reg_write(REG_TEMPLATE_ATTR, value);
    endfunction

    function void write_trie(int level, int index, logic [37:0] body, bit poll = 1);
      stage_trie(level, index, body);
      commit_selected(poll);
    endfunction

    function void write_context(int index, logic [5:0] local_branch, logic [5:0] central_branch, bit multihomed,
                                          logic [63:0] local_prefix, logic [63:0] central_prefix, bit poll = 1);
      stage_context(index, local_branch, central_branch, multihomed, local_prefix, central_prefix);
      commit_selected(poll);
    endfunction

    function void write_template(int branch, logic [511:0] data, int length, bit v6, bit valid);
      stage_template(branch, data, length, v6, valid);
      commit_selected();
    endfunction

    // Readback of one entry against the model as it stands when the read is made
    function void readback(int kind, int level, int index, string note = "");
      op_t op;
      set_select(kind, level, index);
      reg_write(REG_TABLE_COMMAND, 32'h2);
      wait_not_busy();
      op = new_op(OP_READBACK, REG_TABLE_RDATA);
      op.what = $sformatf("readback of kind %0d level %0d index %0d%s", kind, level, index, note);
      op.table_kind = kind;
      op.level = level;
      op.index = index;
      case (kind)
        KIND_TRIE: begin
          for (int i = 0; i < 2; i++) begin
            op.addr = REG_TABLE_RDATA + 12'(4 * i);
            op.word = i;
            ops.push_back(op);
          end
        end
        KIND_CONTEXT: begin
          for (int i = 0; i < 6; i++) begin
            op.addr = REG_TABLE_RDATA + 12'(4 * i);
            op.word = i;
            ops.push_back(op);
          end
        end
        default: begin
          for (int i = 0; i < 18; i++) begin
            op.addr = (i < 16) ? REG_TABLE_RDATA + 12'(4 * i) : REG_TABLE_RATTR + 12'(4 * (i - 16));
            op.word = i;
            ops.push_back(op);
          end
        end
      endcase
    endfunction

    function window_t build_window(header_spec_t spec);
      window_t window;
      int ip_length;
      int gtp;
      int offset;
      logic [7:0] flags;
      int count;
      for (int i = 0; i < 32; i++)
        window[32*i +: 32] = $urandom;

      // Outer IP and UDP
      if (spec.outer_v6) begin
        put_byte(window, 0, {4'h6, 4'($urandom)});
        put_byte(window, 6, spec.error == ERROR_PROTOCOL ? 8'd6 : 8'd17);
        ip_length = 40;
      end
      else begin
        put_byte(window, 0, {4'h4, 4'(spec.ihl)});
        put_byte(window, 9, spec.error == ERROR_PROTOCOL ? 8'd6 : 8'd17);
        ip_length = 4 * spec.ihl;
      end
      if (spec.error == ERROR_OUTER_VERSION)
        put_byte(window, 0, 8'h55);
      if (spec.error == ERROR_IHL)
        put_byte(window, 0, 8'h44);
      put_byte(window, ip_length + 2, spec.error == ERROR_PORT ? 8'h08 : 8'h08);
      put_byte(window, ip_length + 3, spec.error == ERROR_PORT ? 8'h69 : 8'h68);

      // GTP-U and its extension chain
      gtp = ip_length + 8;
      count = (spec.error == ERROR_FIVE_EXTENSIONS) ? 5 : spec.extensions;
      flags = 8'h30;
      if (spec.gtp_optional || count > 0) begin
        flags[2:0] = 3'($urandom_range(1, 7));
        if (count > 0)
          flags[2] = 1;
      end
      if (spec.error == ERROR_GTP_VERSION)
        flags[7:5] = 3'd2;
      if (spec.error == ERROR_GTP_PT)
        flags[4] = 0;
      put_byte(window, gtp, flags);
      put_byte(window, gtp + 1, spec.error == ERROR_MESSAGE ? 8'h01 : 8'hFF);
      if (flags[2:0] != 0) begin
        put_byte(window, gtp + 11, count > 0 ? 8'h85 : 8'h00);
        offset = gtp + 12;
      end
      else begin
        offset = gtp + 8;
      end
      for (int i = 0; i < count; i++) begin
        int length;
        length = spec.extension_length[i];
        if (spec.error == ERROR_EXTENSION_ZERO && i == count - 1)
          length = 0;
        put_byte(window, offset, 8'(length));
        if (length == 0)
          break;
        put_byte(window, offset + 4 * length - 1, (i < count - 1) ? 8'(8'h80 | $urandom_range(1, 127)) : 8'h00);
        offset = offset + 4 * length;
      end

      // Inner header
      if (spec.inner_v6) begin
        put_byte(window, offset, {4'h6, 4'($urandom)});
        put_byte(window, offset + 4, 8'((spec.inner_len - 40) >> 8));
        put_byte(window, offset + 5, 8'(spec.inner_len - 40));
        for (int j = 0; j < 8; j++) begin
          put_byte(window, offset + 8 + j, spec.source[8*j +: 8]);
          put_byte(window, offset + 24 + j, spec.dest[8*j +: 8]);
        end
      end
      else begin
        put_byte(window, offset, 8'h45);
        put_byte(window, offset + 2, 8'(spec.inner_len >> 8));
        put_byte(window, offset + 3, 8'(spec.inner_len));
        for (int j = 0; j < 4; j++)
          put_byte(window, offset + 16 + j, spec.dest[8*j +: 8]);
      end
      if (spec.error == ERROR_INNER_VERSION)
        put_byte(window, offset, 8'h55);
      return window;
    endfunction

    // Send one header as two beats
    function void send_window(window_t window, logic [10:0] ctx, logic [23:0] meta, int gap0 = 0, int gap1 = 0);
      beat_t beat;
      beat.data = window[511:0];
      beat.last = 0;
      beat.ctx = ctx;
      beat.meta = meta;
      beat.gap = gap0;
      tx_beats.push_back(beat);
      beat.data = window[1023:512];
      beat.last = 1;
      beat.ctx = 11'($urandom);
      beat.meta = 24'($urandom);
      beat.gap = gap1;
      tx_beats.push_back(beat);
    endfunction

    function void send_beat(logic [511:0] data, bit last, logic [10:0] ctx, logic [23:0] meta, int gap = 0);
      beat_t beat;
      beat.data = data;
      beat.last = last;
      beat.ctx = ctx;
      beat.meta = meta;
      beat.gap = gap;
      tx_beats.push_back(beat);
    endfunction

    function logic [23:0] next_meta();
      meta_counter = meta_counter + 24'h000101;
      return meta_counter;
    endfunction

    function void add_route(bit v6, logic [63:0] key, int length, int branch);
      route_t route;
      route.v6 = v6;
      route.key = key;
      route.length = length;
      route.branch = branch;
      routes.push_back(route);
    endfunction

    function void define_routes();
      routes.delete();
      keys_v4.delete();
      keys_v6.delete();
      add_route(0, bytes_key(10, 0, 0, 0), 1, 1);
      add_route(0, bytes_key(10, 1, 0, 0), 2, 2);
      add_route(0, bytes_key(10, 1, 2, 0), 3, 3);
      add_route(0, bytes_key(10, 1, 2, 3), 4, 4);
      add_route(0, bytes_key(192, 168, 0, 0), 2, 5);
      add_route(0, bytes_key(172, 16, 5, 9), 4, 6);
      add_route(0, bytes_key(100, 64, 0, 0), 2, 8);
      add_route(0, bytes_key(10, 9, 0, 0), 2, 20);
      add_route(1, bytes_key(8'h20, 8'h01, 8'h0d, 8'hb8), 4, 10);
      add_route(1, bytes_key(8'h20, 8'h01, 8'h0d, 8'hb8, 8'h00, 8'h01), 6, 11);
      add_route(1, bytes_key(8'h20, 8'h01, 8'h0d, 8'hb8, 8'h00, 8'h01, 8'h00, 8'h02), 8, 12);
      add_route(1, bytes_key(8'hfd, 8'h00, 8'h00, 8'h00), 1, 13);
      add_route(1, bytes_key(8'h2a, 8'h00, 8'h14, 8'h50, 8'h40, 8'h01, 8'h08, 8'h00), 8, 14);
      add_route(1, bytes_key(8'h20, 8'h01, 8'h0d, 8'hb8, 8'h00, 8'haa), 6, 20);
      keys_v4 = '{bytes_key(10, 1, 2, 3), bytes_key(10, 1, 2, 77), bytes_key(10, 1, 9, 9), bytes_key(10, 200, 0, 1),
                  bytes_key(11, 0, 0, 1), bytes_key(192, 168, 4, 4), bytes_key(172, 16, 5, 9),
                  bytes_key(172, 16, 5, 10), bytes_key(172, 16, 7, 1), bytes_key(100, 64, 1, 1)};
      keys_v6 = '{bytes_key(8'h20, 8'h01, 8'h0d, 8'hb8, 8'h00, 8'h01, 8'h00, 8'h02),
                  bytes_key(8'h20, 8'h01, 8'h0d, 8'hb8, 8'h00, 8'h01, 8'h00, 8'h03),
                  bytes_key(8'h20, 8'h01, 8'h0d, 8'hb8, 8'h00, 8'h05, 8'h00, 8'h00),
                  bytes_key(8'hfd, 8'h12, 8'h34, 8'h56, 8'h78, 8'h9a, 8'hbc, 8'hde),
                  bytes_key(8'h2a, 8'h00, 8'h14, 8'h50, 8'h40, 8'h01, 8'h08, 8'h00),
                  bytes_key(8'h2a, 8'h00, 8'h14, 8'h50, 8'h40, 8'h01, 8'h08, 8'h01),
                  bytes_key(8'h30, 8'h00, 8'h00, 8'h00), bytes_key(8'h20, 8'h01, 8'h0d, 8'hb9)};
    endfunction

    // Lay out the trie as software would, then add the empty entries that the keys read
    function void plan_trie();
      int node;
      int levels;
      int index;
      logic [37:0] entry;
      trie_plan.delete();
      for (int level = 0; level < 8; level++)
        next_node[level] = 0;
      next_node[0] = 2;
      foreach (routes[r]) begin
        node = routes[r].v6 ? 1 : 0;
        for (int level = 0; level < routes[r].length; level++) begin
          index = level * 2048 + {node[2:0], routes[r].key[8*level +: 8]};
          entry = trie_plan.exists(index) ? trie_plan[index] : {27'($urandom), 11'h0};
          if (level == routes[r].length - 1) begin
            entry[10] = 1;
            entry[9:4] = 6'(routes[r].branch);
          end
          else begin
            if (!entry[3]) begin
              entry[3] = 1;
              entry[2:0] = 3'(next_node[level + 1]);
              next_node[level + 1]++;
            end
            node = entry[2:0];
          end
          trie_plan[index] = entry;
        end
      end
      for (int family = 0; family < 2; family++) begin
        int key_count;
        key_count = family ? keys_v6.size() : keys_v4.size();
        levels = family ? 8 : 4;
        for (int k = 0; k < key_count; k++) begin
          logic [63:0] key;
          key = family ? keys_v6[k] : keys_v4[k];
          node = family;
          for (int level = 0; level < levels; level++) begin
            index = level * 2048 + {node[2:0], key[8*level +: 8]};
            if (!trie_plan.exists(index))
              trie_plan[index] = {27'($urandom), 11'h0};
            entry = trie_plan[index];
            if (entry[3] && level + 1 < levels)
              node = entry[2:0];
            else
              break;
          end
        end
      end

      // A child pointer past the last IPv4 level must not lead to a read of level 4
      index = 3 * 2048 + {3'h0, 8'd0};
      foreach (trie_plan[i]) begin
        if (i / 2048 == 3 && trie_plan[i][10] && trie_plan[i][9:4] == 6'd4) begin
          trie_plan[i][3] = 1;
          trie_plan[i][2:0] = 3'd7;
        end
      end
      for (int b = 0; b < 4; b++)
        trie_plan[4 * 2048 + {3'd7, 8'(b)}] = {27'h0, 1'b1, 6'd9, 4'h0};
    endfunction

    function void load_trie();
      $display("loading %0d trie entries", trie_plan.num());
      foreach (trie_plan[i])
        write_trie(i / 2048, i % 2048, trie_plan[i]);
    endfunction

    function void load_templates();
      int plan [$] = '{1, 36, 0, 2, 44, 0, 3, 40, 0, 4, 64, 1, 5, 56, 1, 6, 60, 1, 8, 64, 0, 9, 52, 0, 10, 60, 0,
                        11, 56, 1, 12, 64, 1, 13, 44, 0, 14, 36, 0, 15, 40, 0, 16, 64, 1, 17, 56, 1, 18, 44, 0};
      logic [511:0] data;
      $display("loading %0d templates", plan.size() / 3 + 1);
      for (int i = 0; i < 16; i++)
        data[32*i +: 32] = $urandom;
      for (int t = 0; t < plan.size(); t += 3) begin
        for (int i = 0; i < 5; i++)
          data[32*i +: 32] = $urandom;
        data[32 * $urandom_range(5, 15) +: 32] = $urandom;
        write_template(plan[t], data, plan[t + 1], plan[t + 2], 1);
      end
      data[31:0] = $urandom;
      write_template(20, data, 44, 0, 0);
    endfunction

    function void load_contexts();
      $display("loading %0d contexts", contexts.size());
      write_context(CONTEXT_PLAIN, 17, 15, 0, prefix_a_local, prefix_a_central);
      write_context(CONTEXT_A, 17, 16, 1, prefix_a_local, prefix_a_central);
      write_context(CONTEXT_B, 15, 18, 1, prefix_b_local, prefix_b_central);
      write_context(CONTEXT_BOTH, 17, 18, 1, prefix_both, prefix_both);
      write_context(CONTEXT_C, 15, 16, 1, prefix_c_local, prefix_c_central);
      write_context(CONTEXT_PLAIN2, 16, 18, 0, prefix_c_local, prefix_c_central);
    endfunction

    function header_spec_t default_spec();
      header_spec_t spec;
      spec.outer_v6 = 0;
      spec.ihl = 5;
      spec.gtp_optional = 0;
      spec.extensions = 0;
      for (int i = 0; i < 5; i++)
        spec.extension_length[i] = 1;
      spec.inner_v6 = 0;
      spec.dest = keys_v4[0];
      spec.source = '0;
      spec.inner_len = 1500;
      spec.error = ERROR_NONE;
      return spec;
    endfunction

    function int spec_l_old(header_spec_t spec);
      int length;
      length = (spec.outer_v6 ? 40 : 4 * spec.ihl) + 8 + ((spec.gtp_optional || spec.extensions > 0) ? 12 : 8);
      for (int i = 0; i < spec.extensions; i++)
        length += 4 * spec.extension_length[i];
      return length;
    endfunction

    function header_spec_t random_spec();
      header_spec_t spec;
      int budget;
      spec = default_spec();
      spec.outer_v6 = $urandom_range(0, 2) == 0;
      spec.ihl = ($urandom_range(0, 2) == 0) ? $urandom_range(5, 9) : 5;
      spec.gtp_optional = $urandom_range(0, 1);
      spec.extensions = $urandom_range(0, 4);
      spec.inner_v6 = $urandom_range(0, 1);
      for (int i = 0; i < 5; i++)
        spec.extension_length[i] = $urandom_range(1, 3);
      budget = 128 - (spec.inner_v6 ? 40 : 20);
      while (spec_l_old(spec) > budget && spec.extensions > 0)
        spec.extensions--;
      while (spec_l_old(spec) > budget)
        spec.ihl--;
      if (spec.inner_v6) begin
        spec.dest = keys_v6[$urandom_range(0, keys_v6.size() - 1)];
        spec.inner_len = $urandom_range(40, 9000);
      end
      else begin
        spec.dest = keys_v4[$urandom_range(0, keys_v4.size() - 1)];
        spec.inner_len = $urandom_range(20, 9000);
      end
      spec.source = {$urandom, $urandom};
      return spec;
    endfunction

    // Source /64 that matches the local or central prefix of a context, or neither
    function logic [63:0] pick_source(int ctx, int choice);
      logic [127:0] prefix;
      prefix = model.prefix_word[ctx];
      case (choice)
        0: return prefix[63:0];
        1: return prefix[127:64];
        default: return {$urandom, $urandom};
      endcase
    endfunction

    // Outcome with the tables as they stand
    function outcome_t predict_now(window_t window, logic [10:0] ctx);
      model.reverted.delete();
      return model.predict(window, ctx, 24'h0);
    endfunction

    // Random header; with keep set, only headers that leave the slice
    function void send_random(int count, bit keep, int gap_percent = 0, int drop_percent = 0);
      header_spec_t spec;
      window_t window;
      int ctx;
      outcome_t outcome;
      for (int n = 0; n < count; n++) begin
        for (int attempt = 0; attempt < 50; attempt++) begin
          spec = random_spec();
          ctx = contexts[$urandom_range(0, contexts.size() - 1)];
          if ($urandom_range(0, 99) < 60)
            spec.source = pick_source(ctx, $urandom_range(0, 2));
          if (drop_percent > 0 && $urandom_range(0, 99) < drop_percent)
            spec.error = $urandom_range(1, ERROR_KINDS - 1);
          window = build_window(spec);
          outcome = predict_now(window, 11'(ctx));
          if (!keep || (outcome.drop == DROP_NONE && !outcome.unwritten))
            break;
        end
        if (outcome.unwritten)
          continue;
        send_window(window, 11'(ctx), next_meta(),
                    ($urandom_range(0, 99) < gap_percent) ? $urandom_range(1, 3) : 0,
                    ($urandom_range(0, 99) < gap_percent) ? $urandom_range(1, 3) : 0);
      end
    endfunction

    function void send_spec(header_spec_t spec, int ctx, int gap0 = 0, int gap1 = 0);
      send_window(build_window(spec), 11'(ctx), next_meta(), gap0, gap1);
    endfunction

  endclass

endpackage

module ulcl_tb;

  import ulcl_pkg::*;
  import ulcl_model::*;
  import ulcl_stimulus::*;

  // Ports
  logic          core_clk = 0;
  logic          core_rst_n = 0;
  logic          ctl_rst_n = 0;
  logic          scan_en = 0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;
  wire           ctl_clk_out;
  wire           ctl_rst_out_n;
  wire           ctl_irq;
  logic          hdr_in_valid = 0;
  wire           hdr_in_ready;
  logic [511:0]  hdr_in_data = '0;
  logic          hdr_in_last = 0;
  logic [10:0]   hdr_in_ctx = '0;
  logic [23:0]   hdr_in_meta = '0;
  wire           hdr_out_valid;
  logic          hdr_out_ready = 0;
  wire  [511:0]  hdr_out_data;
  wire           hdr_out_last;
  wire  [23:0]   hdr_out_meta;
  wire  [5:0]    hdr_out_branch;
  wire  [7:0]    hdr_out_delta;
  logic          s_axi_awvalid = 0;
  wire           s_axi_awready;
  logic [11:0]   s_axi_awaddr = '0;
  logic          s_axi_wvalid = 0;
  wire           s_axi_wready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  wire           s_axi_bvalid;
  logic          s_axi_bready = 0;
  wire  [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 0;
  wire           s_axi_arready;
  logic [11:0]   s_axi_araddr = '0;
  wire           s_axi_rvalid;
  logic          s_axi_rready = 0;
  wire  [31:0]   s_axi_rdata;
  wire  [1:0]    s_axi_rresp;

  ulcl dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ctl_clk_out    (ctl_clk_out),
    .ctl_rst_out_n  (ctl_rst_out_n),
    .ctl_irq        (ctl_irq),
    .hdr_in_valid   (hdr_in_valid),
    .hdr_in_ready   (hdr_in_ready),
    .hdr_in_data    (hdr_in_data),
    .hdr_in_last    (hdr_in_last),
    .hdr_in_ctx     (hdr_in_ctx),
    .hdr_in_meta    (hdr_in_meta),
    .hdr_out_valid  (hdr_out_valid),
    .hdr_out_ready  (hdr_out_ready),
    .hdr_out_data   (hdr_out_data),
    .hdr_out_last   (hdr_out_last),
    .hdr_out_meta   (hdr_out_meta),
    .hdr_out_branch (hdr_out_branch),
    .hdr_out_delta  (hdr_out_delta),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp)
  );

  // Clock and cycle count
  real    period_ns;
  string  test_name;
  longint cycle = 0;
  longint ctl_edges = 0;
  longint cycle_limit = 12000;

  // Power window, high while a test runs the activity that power is taken from
  bit     power_window = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge ctl_clk_out)
    ctl_edges <= ctl_edges + 1;

  // Error reporting
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $error("%s", message);
    if (errors >= 8)
      $fatal(1, "BENCH FAIL too many errors");
  endfunction

  always @(posedge core_clk) begin
    if (cycle > cycle_limit)
      $fatal(1, "BENCH FAIL watchdog at cycle %0d in test %s", cycle, test_name);
  end

  // Reference model
  ulcl_reference model = new();
  stimulus stim = new(model);

  // Expected counters and parity status
  longint expect_counter [7];
  bit     counters_uncertain = 0;
  logic [10:0] status_must = '0;
  logic [10:0] status_may = '0;

  // ------------------------------------------------------------------
  // Header side
  // ------------------------------------------------------------------


  typedef struct {
    window_t      window;
    logic [10:0]  ctx;
    logic [23:0]  meta;
    longint       e0;
    longint       e1;
  } expected_t;

  beat_t     tx_current;
  bit        tx_have = 0;
  int        tx_gap = 0;
  bit        held = 0;
  beat_t     held_beat;
  longint    held_edge;
  int        even_parity = -1;
  expected_t expected_q [$];
  longint    accepted_headers = 0;

  int        sink_mode = SINK_ALWAYS;
  bit        sink_enabled = 0;
  int        sink_percent = 50;
  bit        refuse_after_beat0 = 0;
  bit        out_partial = 0;
  logic [511:0] out_beat0;
  logic [23:0]  out_meta;
  logic [5:0]   out_branch;
  logic [7:0]   out_delta;
  longint    out_beat0_edge;
  longint    out_index = 0;
  longint    done_edges [$];
  longint    out_times [$];
  logic [7:0] out_deltas [$];
  longint    max_latency = 0;

  // Pre-edge samples
  bit           pre_in_ready = 0;
  bit           pre_in_valid = 0;
  bit           pre_out_valid = 0;
  bit           pre_out_ready = 0;
  logic [511:0] pre_out_data;
  bit           pre_out_last;
  logic [23:0]  pre_out_meta;
  logic [5:0]   pre_out_branch;
  logic [7:0]   pre_out_delta;
  longint       pre_ctl_edges = 0;

  // Reset requests, applied by the monitor only
  bit     core_reset_request = 1;
  bit     ctl_reset_request = 1;
  longint core_low_edge = 1;
  longint core_high_edge = 0;
  bit     core_reset_seen = 1;
  bit     core_reset_cleared = 0;
  int     reset_epoch = 0;
  bit     expect_ctl_episode = 1;
  longint ctl_high_edge = 0;
  bit     ctl_release_armed = 0;
  int     ctl_release_edges = 0;

  function automatic bit in_core_reset_window(longint at_edge);
    longint last_edge;
    if (!core_reset_seen)
      return 0;
    last_edge = (core_high_edge > core_low_edge) ? core_high_edge + 2 : at_edge + 1;
    if (last_edge < core_low_edge + 10)
      last_edge = core_low_edge + 10;
    return at_edge >= core_low_edge + 4 && at_edge <= last_edge;
  endfunction

  function automatic bit near_core_reset(longint at_edge);
    return core_reset_seen && at_edge >= core_low_edge && (core_high_edge < core_low_edge || at_edge <= core_high_edge + 20);
  endfunction

  // Clear the expected state that a core reset wipes
  function automatic void apply_core_reset_effects();
    expected_q.delete();
    held = 0;
    even_parity = -1;
    out_partial = 0;
    out_index = 0;
    done_edges.delete();
    for (int i = 0; i < 7; i++)
      expect_counter[i] = 0;
    counters_uncertain = 0;
    status_must = '0;
    status_may = '0;
  endfunction

  // Beat accepted by ingress at edge
  function automatic void beat_accepted(beat_t beat, longint at_edge);
    expected_t header;
    if (even_parity < 0 && !held)
      even_parity = int'(at_edge % 2);
    if (!held) begin
      if (even_parity >= 0 && int'(at_edge % 2) != even_parity)
        fail("beat 0 accepted on an odd edge");
      if (beat.last) begin
        expect_counter[COUNTER_FRAMING]++;
      end
      else begin
        held = 1;
        held_beat = beat;
        held_edge = at_edge;
      end
    end
    else begin
      if (even_parity >= 0 && int'(at_edge % 2) == even_parity)
        fail("beat 1 accepted on an even edge");
      if (beat.last) begin
        header.window = {beat.data, held_beat.data};
        header.ctx = held_beat.ctx;
        header.meta = held_beat.meta;
        header.e0 = held_edge;
        header.e1 = at_edge;
        expected_q.push_back(header);
        expect_counter[COUNTER_HEADERS_IN]++;
        accepted_headers++;
        held = 0;
      end
      else begin
        expect_counter[COUNTER_FRAMING]++;
        held_beat = beat;
        held_edge = at_edge;
      end
    end
  endfunction

  // Candidate outcomes of one header under the commits that may or may not have reached it
  commit_record uncertain [$];
  outcome_t     candidates [$];
  int           candidate_mask [$];

  function automatic void build_candidates(expected_t header, longint template_low, longint template_high);
    int count;
    bit usable;
    outcome_t outcome;
    uncertain.delete();
    candidates.delete();
    candidate_mask.delete();
    model.reverted.delete();
    foreach (model.history[i]) begin
      commit_record record = model.history[i];
      longint low;
      longint high;
      if (record.kind == KIND_TEMPLATE) begin
        low = template_low;
        high = template_high;
      end
      else begin
        low = header.e1 - 1;
        high = header.e1 + 13;
      end
      if (record.t_start >= high)
        model.reverted.push_back(record);
      else if (record.t_end < 0 || record.t_end > low)
        uncertain.push_back(record);
    end
    if (uncertain.size() > 4)
      fail($sformatf("%0d commits overlap one header", uncertain.size()));
    count = 1 << uncertain.size();
    for (int mask = 0; mask < count; mask++) begin
      int base;
      usable = 1;
      base = model.reverted.size();
      for (int j = 0; j < uncertain.size(); j++) begin
        if (!mask[j]) begin
          if (uncertain[j].seen_new)
            usable = 0;
          model.reverted.push_back(uncertain[j]);
        end
      end
      if (usable) begin
        outcome = model.predict(header.window, header.ctx, header.meta);
        if (!outcome.unwritten) begin
          candidates.push_back(outcome);
          candidate_mask.push_back(mask);
        end
      end
      while (model.reverted.size() > base)
        void'(model.reverted.pop_back());
    end
    model.reverted.delete();
    if (candidates.size() == 0)
      fail($sformatf("header from edge %0d reads a table entry that the bench never wrote", header.e0));
  endfunction

  function automatic void note_status(logic [10:0] must, logic [10:0] may);
    status_must |= must;
    status_may |= may;
  endfunction

  // Header removed without output
  function automatic void resolve_drop(expected_t header);
    logic [2:0] reason;
    logic [10:0] must;
    logic [10:0] may;
    bit first;
    first = 1;
    must = '1;
    may = '0;
    foreach (candidates[i]) begin
      if (candidates[i].drop != DROP_NONE) begin
        if (first)
          reason = candidates[i].drop;
        else if (candidates[i].drop != reason)
          counters_uncertain = 1;
        first = 0;
        must &= candidates[i].status_must;
        may |= candidates[i].status_must | candidates[i].status_may;
      end
    end
    if (first) begin
      fail($sformatf("header from edge %0d (meta %06h) was expected at the output but none came", header.e0, header.meta));
      return;
    end
    case (reason)
      DROP_PARSE: expect_counter[COUNTER_PARSE]++;
      DROP_PARITY: expect_counter[COUNTER_PARITY]++;
      DROP_REACH: expect_counter[COUNTER_REACH]++;
      DROP_TEMPLATE: expect_counter[COUNTER_TEMPLATE]++;
      default: fail("bad drop reason in model");
    endcase
    note_status(must, may & ~must);
  endfunction

  function automatic string describe(outcome_t outcome);
    return $sformatf("drop %0d branch %0d delta %0d meta %06h beat0 %h beat1 %h", outcome.drop, outcome.branch,
                     $signed(outcome.delta), outcome.meta, outcome.beat0, outcome.beat1);
  endfunction

  // Whole output header against the front of the expected queue
  function automatic void score_output(logic [511:0] beat0, logic [511:0] beat1, logic [23:0] meta, logic [5:0] branch,
                              logic [7:0] delta, longint beat0_edge, longint beat1_edge);
    expected_t header;
    longint template_low;
    int matched;
    logic [10:0] must;
    logic [10:0] may;
    forever begin
      if (expected_q.size() == 0) begin
        fail($sformatf("output header (meta %06h branch %0d) with no header expected", meta, branch));
        return;
      end
      header = expected_q[0];
      template_low = header.e1 + 12;
      if (out_index >= 3 && done_edges[out_index - 3] > template_low)
        template_low = done_edges[out_index - 3];
      build_candidates(header, template_low, beat0_edge - 1);
      matched = 0;
      must = '1;
      may = '0;
      foreach (candidates[i]) begin
        if (candidates[i].drop == DROP_NONE && candidates[i].beat0 == beat0 && candidates[i].beat1 == beat1
            && candidates[i].meta == meta && candidates[i].branch == branch && candidates[i].delta == delta) begin
          matched++;
          must &= candidates[i].status_must;
          may |= candidates[i].status_must | candidates[i].status_may;
        end
      end
      if (matched > 0) begin
        // Mark commits that this header has shown in their new version
        foreach (uncertain[j]) begin
          bit all_new;
          all_new = 1;
          foreach (candidates[i]) begin
            if (candidates[i].drop == DROP_NONE && candidates[i].beat0 == beat0 && candidates[i].beat1 == beat1
                && candidates[i].meta == meta && candidates[i].branch == branch && candidates[i].delta == delta
                && !candidate_mask[i][j])
              all_new = 0;
          end
          if (all_new)
            uncertain[j].seen_new = 1;
        end
        void'(expected_q.pop_front());
        note_status(must, may & ~must);
        expect_counter[COUNTER_HEADERS_OUT]++;
        done_edges.push_back(beat1_edge);
        out_index++;
        out_times.push_back(beat1_edge);
        out_deltas.push_back(delta);
        if (beat1_edge - header.e0 > max_latency)
          max_latency = beat1_edge - header.e0;
        return;
      end
      begin
        bit any_drop;
        any_drop = 0;
        foreach (candidates[i])
          if (candidates[i].drop != DROP_NONE)
            any_drop = 1;
        if (any_drop) begin
          void'(expected_q.pop_front());
          resolve_drop(header);
        end
        else begin
          fail($sformatf("output mismatch for header from edge %0d\n  expected %s\n  actual   branch %0d delta %0d meta %06h beat0 %h beat1 %h",
                         header.e0, describe(candidates[0]), branch, $signed(delta), meta, beat0, beat1));
          void'(expected_q.pop_front());
          return;
        end
      end
    end
  endfunction

  // Monitor and drivers, once per cycle on the falling edge
  always @(negedge core_clk) begin
    longint edge_now;
    bit ctl_edge_now;
    edge_now = cycle;
    ctl_edge_now = (ctl_edges != pre_ctl_edges);

    // Check the reset windows
    if (in_core_reset_window(edge_now)) begin
      if (!core_reset_cleared) begin
        apply_core_reset_effects();
        core_reset_cleared = 1;
      end
      if (pre_in_ready)
        fail("hdr_in_ready high during core reset");
      if (pre_out_valid)
        fail("hdr_out_valid high during core reset");
      if (ctl_edge_now && (core_high_edge < core_low_edge || edge_now <= core_high_edge))
        fail("ctl_clk_out running during core reset");
    end

    // Check the first cycles after a core reset, where F is H + 9
    if (core_reset_seen && core_high_edge > core_low_edge) begin
      if (edge_now >= core_high_edge + 3 && edge_now <= core_high_edge + 10 && pre_in_ready)
        fail($sformatf("hdr_in_ready high in the cycle that ends on edge %0d, F is %0d", edge_now, core_high_edge + 9));
      if (edge_now == core_high_edge + 11 && !pre_in_ready)
        fail("hdr_in_ready low in the cycle that ends on F+2 after core reset");
    end

    // Evaluate the input edge
    if (pre_in_ready && even_parity >= 0) begin
      if (!held && int'(edge_now % 2) != even_parity)
        fail("hdr_in_ready high on an odd edge with no beat 0 held");
      if (held && int'(edge_now % 2) == even_parity)
        fail("hdr_in_ready high on an even edge with beat 0 held");
    end
    if (tx_have && pre_in_valid && pre_in_ready) begin
      beat_accepted(tx_current, edge_now);
      tx_have = 0;
    end

    // Evaluate the output edge
    if (pre_out_valid && pre_out_ready) begin
      if (!out_partial) begin
        if (pre_out_last)
          fail("hdr_out_last high on beat 0");
        out_partial = 1;
        out_beat0 = pre_out_data;
        out_meta = pre_out_meta;
        out_branch = pre_out_branch;
        out_delta = pre_out_delta;
        out_beat0_edge = edge_now;
      end
      else begin
        out_partial = 0;
        if (!pre_out_last)
          fail("hdr_out_last low on beat 1");
        if (pre_out_meta != out_meta || pre_out_branch != out_branch || pre_out_delta != out_delta)
          fail("hdr_out_meta, branch or delta differ between the beats");
        score_output(out_beat0, pre_out_data, out_meta, out_branch, out_delta, out_beat0_edge, edge_now);
      end
    end
    else if (pre_out_valid && !near_core_reset(edge_now)) begin
      if (!hdr_out_valid || hdr_out_data != pre_out_data || hdr_out_last != pre_out_last || hdr_out_meta != pre_out_meta
          || hdr_out_branch != pre_out_branch || hdr_out_delta != pre_out_delta)
        fail("hdr_out changed while valid and not ready");
    end

    // Apply reset requests
    if (core_rst_n && core_reset_request) begin
      core_low_edge = edge_now + 1;
      core_reset_seen = 1;
      core_reset_cleared = 0;
      reset_epoch++;
      expect_ctl_episode = 1;
      ctl_release_armed = 0;
    end
    if (!core_rst_n && !core_reset_request)
      core_high_edge = edge_now + 1;
    if (ctl_rst_n && ctl_reset_request) begin
      reset_epoch++;
      expect_ctl_episode = 1;
      ctl_release_armed = 0;
    end

    // Time the release of a control reset alone from D, the edge that samples ctl_rst_n high
    if (!ctl_rst_n && !ctl_reset_request && core_rst_n && !core_reset_request && !near_core_reset(edge_now)) begin
      ctl_high_edge = edge_now + 1;
      ctl_release_armed = 1;
      ctl_release_edges = 0;
    end
    core_rst_n = !core_reset_request;
    ctl_rst_n = !ctl_reset_request;

    // Drive the next input beat
    if (!tx_have && stim.tx_beats.size() > 0) begin
      tx_current = stim.tx_beats.pop_front();
      tx_have = 1;
      tx_gap = tx_current.gap;
    end
    if (tx_have && tx_gap > 0) begin
      tx_gap--;
      hdr_in_valid = 0;
    end
    else begin
      hdr_in_valid = tx_have;
    end
    if (tx_have) begin
      hdr_in_data = tx_current.data;
      hdr_in_last = tx_current.last;
      hdr_in_ctx = tx_current.ctx;
      hdr_in_meta = tx_current.meta;
    end

    // Drive the sink, which stays off until the power-up reset has acted
    case (sink_enabled ? sink_mode : SINK_OFF)
      SINK_ALWAYS: hdr_out_ready = !(refuse_after_beat0 && out_partial && pre_out_ready);
      SINK_HALF: hdr_out_ready = !hdr_out_ready;
      SINK_RANDOM: hdr_out_ready = ($urandom % 100) < sink_percent;
      default: hdr_out_ready = 0;
    endcase

    // Sample for the next edge
    pre_in_ready = hdr_in_ready;
    pre_in_valid = hdr_in_valid;
    pre_out_valid = hdr_out_valid;
    pre_out_ready = hdr_out_ready;
    pre_out_data = hdr_out_data;
    pre_out_last = hdr_out_last;
    pre_out_meta = hdr_out_meta;
    pre_out_branch = hdr_out_branch;
    pre_out_delta = hdr_out_delta;
    pre_ctl_edges = ctl_edges;
  end

  // ------------------------------------------------------------------
  // AXI4-Lite master on ctl_clk_out
  // ------------------------------------------------------------------

  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          aw_delay;
    int          w_delay;
    int          b_delay;
    int          id;
  } write_request_t;

  typedef struct {
    logic [11:0] addr;
    int          ar_delay;
    int          r_delay;
    bit          ahead;
    int          id;
  } read_request_t;

  write_request_t write_q [$];
  read_request_t  read_q [$];
  int             write_next_id = 0;
  int             read_next_id = 0;
  int             write_done_id = 0;
  int             read_done_id = 0;
  bit             write_aborted [int];
  longint         write_edge [int];
  logic [31:0]    read_result [int];
  bit             read_aborted [int];
  longint         read_edge [int];
  bit             master_ready = 0;

  // Engine state
  bit             w_active = 0;
  write_request_t w_current;
  bit             aw_done;
  bit             w_done;
  longint         aw_edge;
  longint         w_edge;
  int             aw_wait;
  int             w_wait;
  int             b_wait;
  bit             r_active = 0;
  read_request_t  r_current;
  bit             ar_done;
  longint         ar_edge;
  int             ar_wait;
  int             r_wait;
  bit             next_active = 0;
  read_request_t  r_next;
  bit             next_ar_done;
  longint         next_ar_edge;
  bit             ignore_stray = 1;
  int             seen_epoch = 0;
  int             low_edges = 0;
  bit             slave_settled = 0;
  bit             p_settled = 0;

  // Drop transfers only at the next ctl_clk_out edge that follows a reset
  // request, as a master reset by ctl_rst_out_n would. A handshake on the edge
  // that samples the reset then still takes place.
  bit             master_follows_port_reset = 0;

  // Pre-edge samples of the slave
  bit          s_awready;
  bit          s_wready;
  bit          s_bvalid;
  logic [1:0]  s_bresp;
  bit          s_arready;
  bit          s_rvalid;
  logic [31:0] s_rdata;
  logic [1:0]  s_rresp;
  bit          s_rst_out_n;
  bit          p_awready = 0;
  bit          p_wready = 0;
  bit          p_bvalid = 0;
  bit          p_arready = 0;
  bit          p_rvalid = 0;
  logic [31:0] p_rdata;
  bit          p_rst_out_n = 0;
  bit          p_bready = 0;
  bit          p_rready = 0;

  task automatic abort_master();
    if (w_active) begin
      write_aborted[w_current.id] = 1;
      write_done_id = w_current.id;
      w_active = 0;
    end
    if (r_active) begin
      read_aborted[r_current.id] = 1;
      read_result[r_current.id] = '0;
      read_done_id = r_current.id;
      r_active = 0;
    end
    if (next_active) begin
      read_aborted[r_next.id] = 1;
      read_result[r_next.id] = '0;
      read_done_id = r_next.id;
      next_active = 0;
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    ignore_stray = 1;
  endtask

  initial begin : axi_master
    bit edge_seen;
    longint seen;
    bit aw_hs;
    bit w_hs;
    bit b_hs;
    bit ar_hs;
    bit r_hs;
    bit in_reset;
    @(negedge core_clk);
    forever begin
      // Wait for a ctl_clk_out edge, keeping the last pre-edge sample
      seen = ctl_edges;
      edge_seen = 0;
      while (!edge_seen) begin
        s_awready = s_axi_awready;
        s_wready = s_axi_wready;
        s_bvalid = s_axi_bvalid;
        s_bresp = s_axi_bresp;
        s_arready = s_axi_arready;
        s_rvalid = s_axi_rvalid;
        s_rdata = s_axi_rdata;
        s_rresp = s_axi_rresp;
        s_rst_out_n = ctl_rst_out_n;
        @(negedge core_clk);
        if (reset_epoch != seen_epoch) begin
          seen_epoch = reset_epoch;
          if (!master_follows_port_reset)
            abort_master();
        end
        edge_seen = (ctl_edges != seen);
      end

      // Reset output checks
      if (!s_rst_out_n) begin
        low_edges++;
        if (p_settled && !p_rst_out_n && (p_awready || p_wready || p_bvalid || p_arready || p_rvalid))
          fail("AXI ready or valid high while the control domain is in reset");
      end
      else if (!p_rst_out_n) begin
        if (low_edges < 2 && cycle > 8)
          fail($sformatf("ctl_rst_out_n low for only %0d ctl_clk_out edges", low_edges));
        else
          expect_ctl_episode = 0;
        low_edges = 0;
      end

      // Handshakes on this edge
      aw_hs = s_axi_awvalid && s_awready;
      w_hs = s_axi_wvalid && s_wready;
      b_hs = s_bvalid && s_axi_bready;
      ar_hs = s_axi_arvalid && s_arready;
      r_hs = s_rvalid && s_axi_rready;

      // After a control reset alone, the master sees ctl_rst_out_n low on K1 to K3 and high on K4
      if (ctl_release_armed && cycle > ctl_high_edge) begin
        ctl_release_edges++;
        if (ctl_release_edges <= 3 && s_rst_out_n)
          fail($sformatf("ctl_rst_out_n high at K%0d (edge %0d, D is %0d)", ctl_release_edges, cycle, ctl_high_edge));
        if (ctl_release_edges <= 3 && (aw_hs || w_hs || b_hs || ar_hs || r_hs))
          fail($sformatf("AXI handshake at K%0d after a control reset", ctl_release_edges));
        if (ctl_release_edges == 4) begin
          if (!s_rst_out_n)
            fail($sformatf("ctl_rst_out_n still low at K4 (edge %0d, D is %0d)", cycle, ctl_high_edge));
          ctl_release_armed = 0;
        end
      end

      if (!ignore_stray) begin
        if (p_bvalid && !p_bready && !s_bvalid && w_active)
          fail("bvalid dropped before bready");
        if (p_rvalid && !p_rready && r_active && (!s_rvalid || s_rdata != p_rdata))
          fail("rvalid dropped or rdata changed before rready");
        if (s_bvalid && !(w_active && aw_done && w_done && aw_edge < cycle && w_edge < cycle))
          fail("bvalid without a complete write");
        if (s_rvalid && !(r_active && ar_done && ar_edge < cycle))
          fail("rvalid without a read address");
        if (s_bvalid && s_bresp != 2'b00)
          fail("bresp not OKAY");
        if (s_rvalid && s_rresp != 2'b00)
          fail("rresp not OKAY");
      end

      // Responses are judged from the edge after the slave has seen its reset, because a
      // slave on a stopped ctl_clk keeps its power-up state until that edge
      p_settled = slave_settled;
      if (!s_rst_out_n && cycle > 8) begin
        ignore_stray = 0;
        slave_settled = 1;
      end

      if (w_active) begin
        if (aw_hs) begin
          aw_done = 1;
          aw_edge = cycle;
        end
        if (w_hs) begin
          w_done = 1;
          w_edge = cycle;
        end
        if (b_hs && aw_done && w_done) begin
          write_aborted[w_current.id] = 0;
          write_edge[w_current.id] = (aw_edge > w_edge) ? aw_edge : w_edge;
          write_done_id = w_current.id;
          w_active = 0;
        end
      end
      if (r_active) begin
        if (ar_hs && !ar_done) begin
          ar_done = 1;
          ar_edge = cycle;
        end
        else if (ar_hs && next_active && !next_ar_done) begin
          next_ar_done = 1;
          next_ar_edge = cycle;
        end
        if (r_hs && ar_done) begin
          read_aborted[r_current.id] = 0;
          read_result[r_current.id] = s_rdata;
          read_edge[r_current.id] = cycle;
          read_done_id = r_current.id;
          r_active = 0;
        end
      end

      // Promote the address sent ahead to the current read
      if (!r_active && next_active) begin
        r_current = r_next;
        r_active = 1;
        ar_done = next_ar_done;
        ar_edge = next_ar_edge;
        ar_wait = 0;
        r_wait = r_next.r_delay;
        next_active = 0;
      end

      p_awready = s_awready;
      p_wready = s_wready;
      p_bvalid = s_bvalid;
      p_arready = s_arready;
      p_rvalid = s_rvalid;
      p_rdata = s_rdata;
      p_rst_out_n = s_rst_out_n;
      p_bready = s_axi_bready;
      p_rready = s_axi_rready;

      // Start and drive transfers for the next edge, late enough to see requests made on this falling edge
      #(period_ns / 4.0);
      in_reset = !ctl_rst_out_n || !core_rst_n || !ctl_rst_n;
      master_ready = !in_reset;
      if (in_reset) begin
        if (w_active || r_active)
          abort_master();
      end
      else begin
        if (!w_active && write_q.size() > 0) begin
          w_current = write_q.pop_front();
          w_active = 1;
          aw_done = 0;
          w_done = 0;
          aw_wait = w_current.aw_delay;
          w_wait = w_current.w_delay;
          b_wait = w_current.b_delay;
        end
        if (!r_active && read_q.size() > 0) begin
          r_current = read_q.pop_front();
          r_active = 1;
          ar_done = 0;
          ar_wait = r_current.ar_delay;
          r_wait = r_current.r_delay;
        end

        // Offer the next read address while the current one waits for its data
        if (r_active && ar_done && !next_active && read_q.size() > 0 && read_q[0].ahead) begin
          r_next = read_q.pop_front();
          next_active = 1;
          next_ar_done = 0;
        end
      end
      if (w_active) begin
        s_axi_awaddr = w_current.addr;
        s_axi_wdata = w_current.data;
        s_axi_wstrb = w_current.strb;
        s_axi_awvalid = !aw_done && aw_wait == 0;
        s_axi_wvalid = !w_done && w_wait == 0;
        if (aw_wait > 0)
          aw_wait--;
        if (w_wait > 0)
          w_wait--;
        s_axi_bready = aw_done && w_done && b_wait == 0;
        if (aw_done && w_done && b_wait > 0)
          b_wait--;
      end
      else begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_bready = 0;
      end
      if (r_active) begin
        s_axi_araddr = r_current.addr;
        s_axi_arvalid = !ar_done && ar_wait == 0;
        if (ar_wait > 0)
          ar_wait--;
        if (ar_done && next_active && !next_ar_done) begin
          s_axi_araddr = r_next.addr;
          s_axi_arvalid = 1;
        end
        s_axi_rready = ar_done && r_wait == 0;
        if (ar_done && r_wait > 0)
          r_wait--;
      end
      else begin
        s_axi_arvalid = 0;
        s_axi_rready = 0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Command probe: the edges of one TABLE_COMMAND write and of the reset against it
  // ------------------------------------------------------------------

  bit     probe_armed = 0;
  bit     probe_write_done = 0;
  longint probe_aw_edge = -1;
  longint probe_w_edge = -1;
  longint probe_effect_edge = -1;
  longint probe_bvalid_edge = -1;
  longint probe_core_low_edge = -1;
  longint probe_ctl_low_edge = -1;

  function automatic void arm_probe();
    probe_aw_edge = -1;
    probe_w_edge = -1;
    probe_effect_edge = -1;
    probe_bvalid_edge = -1;
    probe_core_low_edge = -1;
    probe_ctl_low_edge = -1;
    probe_armed = 1;
  endfunction

  // The write takes effect on the first ctl_clk_out edge after both of its
  // handshakes, since the master has taken every earlier response by then.
  initial begin : command_probe
    longint edges_before;
    bit aw_next;
    bit w_next;
    bit bvalid_before;
    bit core_before;
    bit ctl_before;
    edges_before = 0;
    aw_next = 0;
    w_next = 0;
    bvalid_before = 0;
    core_before = 0;
    ctl_before = 0;
    forever begin
      // Judge the edge just passed
      @(negedge core_clk);
      if (probe_armed && ctl_edges != edges_before) begin
        if (probe_aw_edge >= 0 && probe_w_edge >= 0 && probe_effect_edge < 0)
          probe_effect_edge = cycle;
        if (aw_next && probe_aw_edge < 0)
          probe_aw_edge = cycle;
        if (w_next && probe_w_edge < 0)
          probe_w_edge = cycle;
      end
      edges_before = ctl_edges;

      // Sample after the master has driven the next edge
      #(3.0 * period_ns / 8.0);
      aw_next = s_axi_awvalid && s_axi_awready && s_axi_awaddr[11:2] == REG_TABLE_COMMAND[11:2];
      w_next = s_axi_wvalid && s_axi_wready;
      if (probe_armed && s_axi_bvalid && !bvalid_before && probe_bvalid_edge < 0)
        probe_bvalid_edge = cycle;
      if (probe_armed && !core_rst_n && core_before && probe_core_low_edge < 0)
        probe_core_low_edge = cycle + 1;
      if (probe_armed && !ctl_rst_n && ctl_before && probe_ctl_low_edge < 0)
        probe_ctl_low_edge = cycle + 1;
      bvalid_before = s_axi_bvalid;
      core_before = core_rst_n;
      ctl_before = ctl_rst_n;
    end
  end

  // Blocking accesses
  bit     last_write_aborted;
  longint last_write_edge;
  bit     last_read_aborted;
  longint last_read_edge;

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF, int aw_delay = 0,
                           int w_delay = 0, int b_delay = 0);
    write_request_t request;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    request.aw_delay = aw_delay;
    request.w_delay = w_delay;
    request.b_delay = b_delay;
    request.id = ++write_next_id;
    write_q.push_back(request);
    while (write_done_id < request.id) begin
      @(negedge core_clk);
      #(period_ns / 8.0);
    end
    last_write_aborted = write_aborted[request.id];
    last_write_edge = last_write_aborted ? -1 : write_edge[request.id];
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, input int ar_delay = 0, input int r_delay = 0,
                          input bit ahead = 0);
    read_request_t request;
    request.addr = addr;
    request.ar_delay = ar_delay;
    request.r_delay = r_delay;
    request.ahead = ahead;
    request.id = ++read_next_id;
    read_q.push_back(request);
    while (read_done_id < request.id) begin
      @(negedge core_clk);
      #(period_ns / 8.0);
    end
    data = read_result[request.id];
    last_read_aborted = read_aborted[request.id];
    last_read_edge = last_read_aborted ? -1 : read_edge[request.id];
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_master_ready();
    int guard;
    guard = 0;
    while (!(master_ready && ctl_rst_out_n)) begin
      @(negedge core_clk);
      guard++;
      if (guard > 400) begin
        fail("control domain never left reset");
        return;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Control programs: register accesses queued by the tests, run in order
  // ------------------------------------------------------------------


  bit  op_running = 0;

  // Registers as queued (planned) and as written so far (actual)
  logic [31:0] staged [16];
  logic [31:0] select_reg = '0;
  logic [31:0] attr_reg = '0;
  logic [31:0] inject_reg = '0;
  logic [31:0] irq_enable_reg = '0;


  function automatic void reset_control_shadow();
    for (int i = 0; i < 16; i++)
      staged[i] = '0;
    stim.reset_planned();
    select_reg = '0;
    attr_reg = '0;
    inject_reg = '0;
    irq_enable_reg = '0;
  endfunction












  // Expected stim.readback word and the bits that are defined
  function automatic logic [63:0] readback_word(op_t op);
    logic [38:0] entry;
    template_attr_t attr;
    case (op.table_kind)
      KIND_TRIE: begin
        entry = model.trie[op.level][op.index];
        return (op.word == 0) ? {32'hFFFF_FFFF, entry[31:0]} : {32'h7F, 25'h0, entry[38:32]};
      end
      KIND_CONTEXT: begin
        entry = model.context_entry[op.index];
        if (op.word < 4)
          return {32'hFFFF_FFFF, model.prefix_word[op.index][32*op.word +: 32]};
        return (op.word == 4) ? {32'hFFFF_FFFF, entry[31:0]} : {32'h7F, 25'h0, entry[38:32]};
      end
      default: begin
        attr = model.template_attr[op.index];
        if (op.word < 16)
          return {32'hFFFF_FFFF, model.template_data[op.index][32*op.word +: 32]};
        if (op.word == 16)
          return {32'h00FF_037F, 8'h0, attr.parity, 6'h0, attr.valid, attr.v6, 1'b0, attr.len};
        return {32'h0000_FFFF, 16'h0, attr.csum};
      end
    endcase
  endfunction

  function automatic void write_shadow(op_t op);
    if (op.addr >= REG_TABLE_WDATA && op.addr < REG_TABLE_RDATA)
      staged[(op.addr - REG_TABLE_WDATA) >> 2] = merge(staged[(op.addr - REG_TABLE_WDATA) >> 2], op.data, op.strb);
    else if (op.addr == REG_TABLE_SELECT)
      select_reg = merge(select_reg, op.data, op.strb);
    else if (op.addr == REG_TEMPLATE_ATTR)
      attr_reg = merge(attr_reg, op.data, op.strb);
    else if (op.addr == REG_PARITY_INJECT)
      inject_reg = merge(inject_reg, op.data, op.strb);
    else if (op.addr == REG_IRQ_ENABLE)
      irq_enable_reg = merge(irq_enable_reg, op.data, op.strb);
  endfunction

  // Record a commit in the model from the registers as written
  function automatic void record_commit(longint start_edge);
    commit_record record;
    int index;
    logic [38:0] entry;
    logic [127:0] prefix;
    logic [511:0] data;
    template_attr_t attr;
    logic [7:0] parity;
    index = select_reg[10:0];
    for (int i = 0; i < 16; i++)
      data[32*i +: 32] = staged[i];
    case (int'(select_reg[17:16]))
      KIND_TRIE: begin
        entry = with_parity({staged[1][5:0], staged[0]});
        entry[38] ^= inject_reg[0];
        record = model.commit_trie(select_reg[14:12], index, entry, start_edge);
      end
      KIND_CONTEXT: begin
        prefix = data[127:0];
        parity = prefix_parity(prefix);
        parity[0] ^= inject_reg[2];
        entry = with_parity({17'h0, parity, staged[4][12:0]});
        entry[38] ^= inject_reg[1];
        record = model.commit_context(index, entry, prefix, start_edge);
      end
      default: begin
        attr.len = attr_reg[6:0];
        attr.v6 = attr_reg[8];
        attr.valid = attr_reg[9];
        attr.csum = template_csum(data);
        attr.parity = template_parity(data) ^ {7'h0, inject_reg[3]};
        record = model.commit_template(index[5:0], data, attr, start_edge);
      end
    endcase
    open_commit = record;
    model.prune(cycle);
  endfunction

  commit_record open_commit;

  // Close the last commit at a known edge
  function automatic void close_commit(longint done_edge);
    if (open_commit != null) begin
      open_commit.t_end = done_edge;
      open_commit = null;
    end
  endfunction

  initial begin : sequencer
    op_t op;
    logic [31:0] data;
    logic [63:0] expected;
    int polls;
    forever begin
      while (stim.ops.size() == 0)
        @(negedge core_clk);
      op_running = 1;
      op = stim.ops.pop_front();
      case (op.kind)
        OP_WRITE, OP_COMMIT: begin
          axi_write(op.addr, op.kind == OP_COMMIT ? 32'h1 : op.data, op.strb, op.delay_a, op.delay_b, op.delay_c);
          if (last_write_aborted) begin
            fail($sformatf("write of 0x%03h aborted", op.addr));
          end
          else if (op.kind == OP_COMMIT) begin
            record_commit(last_write_edge);
          end
          else begin
            write_shadow(op);
          end
        end
        OP_POLL: begin
          polls = 0;
          forever begin
            axi_read(REG_TABLE_COMMAND, data);
            polls++;
            if (last_read_aborted) begin
              fail("busy poll aborted");
              break;
            end
            if (!data[31]) begin
              close_commit(last_read_edge);
              break;
            end
            if (polls > 40) begin
              fail("TABLE_COMMAND busy never cleared");
              break;
            end
          end
        end
        default: begin
          if (op.kind == OP_READBACK)
            expected = readback_word(op);
          else if (op.kind == OP_EXPECT)
            expected = {op.mask, op.data};
          axi_read(op.addr, data, op.delay_a, op.delay_b);
          if (last_read_aborted) begin
            fail($sformatf("read of 0x%03h aborted", op.addr));
          end
          else if (op.kind == OP_STATUS) begin
            if ((data[10:0] & status_must) != status_must || (data[10:0] & ~(status_must | status_may)) != 0
                || data[31:11] != 0)
              fail($sformatf("PARITY_STATUS reads %03h, expected %03h (may also hold %03h)", data, status_must,
                             status_may));
          end
          else if ((data & expected[63:32]) != (expected[31:0] & expected[63:32])) begin
            fail($sformatf("register 0x%03h %s reads %08h, expected %08h (mask %08h)", op.addr, op.what, data,
                           expected[31:0], expected[63:32]));
          end
        end
      endcase
      op_running = 0;
    end
  end

  // Wait until every queued access has been made
  task automatic run_ops();
    while (stim.ops.size() > 0 || op_running)
      @(negedge core_clk);
  endtask

  // ------------------------------------------------------------------
  // Header construction
  // ------------------------------------------------------------------









  // ------------------------------------------------------------------
  // Table contents
  // ------------------------------------------------------------------









  // Templates: branch, length, outer family, valid



  task automatic load_tables();
    stim.define_routes();
    stim.plan_trie();
    stim.load_templates();
    stim.load_contexts();
    stim.load_trie();
    run_ops();
    $display("[%0d] tables loaded", cycle);
  endtask

  // ------------------------------------------------------------------
  // Header generators
  // ------------------------------------------------------------------








  // ------------------------------------------------------------------
  // Drain and final checks
  // ------------------------------------------------------------------

  task automatic wait_sent();
    while (stim.tx_beats.size() > 0 || tx_have)
      @(negedge core_clk);
  endtask

  task automatic drain(int quiet = 80);
    longint since;
    wait_sent();
    since = cycle;
    while (cycle - since < quiet || (out_partial)) begin
      @(negedge core_clk);
      if (pre_out_valid)
        since = cycle;
    end
    while (expected_q.size() > 0) begin
      expected_t header;
      header = expected_q.pop_front();
      build_candidates(header, header.e1 + 12, cycle);
      resolve_drop(header);
    end
    if (held)
      fail("beat 0 still held at the end of the traffic");
  endtask

  function automatic void check_counters();
    string names [7] = '{"HEADERS_IN", "HEADERS_OUT", "DROP_FRAMING", "DROP_PARSE", "DROP_PARITY", "DROP_REACH",
                         "DROP_TEMPLATE"};
    for (int i = 0; i < 7; i++) begin
      if (counters_uncertain && i >= COUNTER_PARSE)
        continue;
      stim.expect_read(REG_HEADERS_IN + 12'(4 * i), 32'(expect_counter[i]), '1, names[i]);
    end
    $display("[%0d] counters in %0d out %0d framing %0d parse %0d parity %0d reach %0d template %0d", cycle,
             expect_counter[0], expect_counter[1], expect_counter[2], expect_counter[3], expect_counter[4],
             expect_counter[5], expect_counter[6]);
  endfunction

  function automatic void check_status();
    stim.ops.push_back(stim.new_op(OP_STATUS, REG_PARITY_STATUS));
  endfunction

  task automatic final_checks();
    drain();
    check_counters();
    check_status();
    run_ops();
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  task automatic power_up(int order);
    core_reset_request = 1;
    ctl_reset_request = 1;
    wait_cycles(20);
    case (order)
      1: begin
        core_reset_request = 0;
        wait_cycles(12);
        ctl_reset_request = 0;
      end
      2: begin
        ctl_reset_request = 0;
        wait_cycles(12);
        core_reset_request = 0;
      end
      default: begin
        core_reset_request = 0;
        ctl_reset_request = 0;
      end
    endcase
    reset_control_shadow();
    sink_enabled = 1;
    wait_master_ready();
    $display("[%0d] out of reset (release order %0d)", cycle, order);
  endtask

  task automatic core_reset_pulse(int length);
    core_reset_request = 1;
    wait_cycles(length);
    core_reset_request = 0;
    reset_control_shadow();
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  task automatic test_workload();
    int headers;
    int refresh;
    longint first;
    longint last;
    longint start_cycle;
    real start_ns;
    real interval;
    headers = 400;
    $display("[%0d] workload: %0d headers back to back with table writes", cycle, headers);
    start_cycle = cycle;
    start_ns = $realtime;
    power_window = 1;
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    stim.send_random(headers, 1);

    // Keep the table port busy with rewrites of live entries and writes of unused ones
    fork
      begin
        refresh = 0;
        while (stim.tx_beats.size() > 0) begin
          case (refresh % 4)
            0: stim.write_trie(5, 2040 + (refresh % 8), {27'($urandom), 11'h0});
            1: stim.write_context(11'h3F0 + 11'(refresh % 16), 6'($urandom), 6'($urandom), 1, {$urandom, $urandom},
                             {$urandom, $urandom});
            2: stim.write_template(40 + (refresh % 20), {16{$urandom}}, 44, 0, 1);
            default: stim.write_template(1, model.template_data[1], 36, 0, 1);
          endcase
          run_ops();
          refresh++;
        end
        $display("[%0d] %0d table commits during the workload", cycle, refresh);
      end
    join
    drain();

    // Close the window on the edge that took the last output beat
    power_window = 0;
    if (out_times.size() > 0)
      $display("FIGURE workload_end_ns %0.1f", start_ns + real'(out_times[out_times.size() - 1] - start_cycle) * period_ns);

    // Steady-state interval and latency
    if (out_times.size() < headers) begin
      fail($sformatf("only %0d of %0d headers came out", out_times.size(), headers));
    end
    else begin
      first = out_times[20];
      last = out_times[out_times.size() - 21];
      interval = real'(last - first) / real'(out_times.size() - 41);
      $display("FIGURE header_interval_cycles %0.2f", interval);
      $display("FIGURE latency_cycles %0d", max_latency);
      if (interval > 2.0)
        fail($sformatf("header interval %0.2f cycles, one header per two cycles required", interval));
      if (max_latency > 19)
        fail($sformatf("latency %0d cycles exceeds 19", max_latency));
    end
    check_counters();
    check_status();
    run_ops();
  endtask

  // Clocks running with no header and no register access. The window is long enough
  // for the table port and every group clock gate to have settled before it opens.
  task automatic test_idle();
    int window;
    longint settle;
    window = 2000;
    settle = 100;
    check_counters();
    check_status();
    run_ops();
    wait_cycles(settle);

    // Run the window
    $display("[%0d] idle: %0d cycles with no header and no register access", cycle, window);
    power_window = 1;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    for (int n = 0; n < window; n++) begin
      @(negedge core_clk);
      if (hdr_out_valid)
        fail("hdr_out_valid high in the idle window");
      if (hdr_in_valid || s_axi_awvalid || s_axi_wvalid || s_axi_arvalid)
        fail("the bench drove a transfer in the idle window");
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    power_window = 0;

    // Check that nothing was counted
    check_counters();
    check_status();
    run_ops();
  endtask

  task automatic test_families();
    header_spec_t spec;
    $display("[%0d] families: outer and inner IPv4 and IPv6, options and extension headers", cycle);

    // Every extension count with both outer families and both inner families
    for (int outer = 0; outer < 2; outer++) begin
      for (int inner = 0; inner < 2; inner++) begin
        for (int extensions = 0; extensions <= 4; extensions++) begin
          spec = stim.default_spec();
          spec.outer_v6 = outer;
          spec.inner_v6 = inner;
          spec.extensions = extensions;
          spec.gtp_optional = (extensions == 0) ? (inner == 1) : 1;
          spec.ihl = outer ? 5 : 5 + extensions;
          if (stim.spec_l_old(spec) + (inner ? 40 : 20) > 128)
            spec.ihl = 5;
          spec.dest = inner ? stim.keys_v6[extensions % stim.keys_v6.size()] : stim.keys_v4[(extensions + 2 * outer) % stim.keys_v4.size()];
          spec.inner_len = inner ? 1280 + extensions : 576 + extensions;
          stim.send_spec(spec, stim.contexts[extensions % stim.contexts.size()]);
        end
      end
    end

    check_gtp_without_extension();

    // Every key, so that each trie level gives the longest match
    foreach (stim.keys_v4[k]) begin
      spec = stim.default_spec();
      spec.dest = stim.keys_v4[k];
      stim.send_spec(spec, CONTEXT_PLAIN);
    end
    foreach (stim.keys_v6[k]) begin
      spec = stim.default_spec();
      spec.inner_v6 = 1;
      spec.outer_v6 = k % 2;
      spec.dest = stim.keys_v6[k];
      spec.inner_len = 40 + k;
      stim.send_spec(spec, CONTEXT_PLAIN2);
    end

    // Displacement at the reach limits: -SHIFT_REACH kept, +28 kept
    spec = stim.default_spec();
    spec.outer_v6 = 1;
    spec.gtp_optional = 1;
    spec.extensions = 4;
    spec.extension_length = '{3, 3, 2, 2, 1};
    spec.dest = bytes_key(10, 200, 0, 1);
    stim.send_spec(spec, CONTEXT_PLAIN);
    spec = stim.default_spec();
    spec.dest = bytes_key(10, 1, 2, 3);
    stim.send_spec(spec, CONTEXT_PLAIN);
    spec.dest = bytes_key(100, 64, 1, 1);
    stim.send_spec(spec, CONTEXT_PLAIN);

    // Smallest and largest inner lengths
    spec = stim.default_spec();
    spec.inner_len = 20;
    spec.dest = bytes_key(10, 1, 9, 9);
    stim.send_spec(spec, CONTEXT_PLAIN);
    spec.inner_len = 65400;
    stim.send_spec(spec, CONTEXT_PLAIN);

    stim.send_random(120, 1, 20);
    final_checks();
  endtask

  // G-PDU with S or PN set, E clear and a non-zero byte 11, which is not an extension type
  task automatic check_gtp_without_extension();
    logic [7:0] flag_values [3] = '{8'h32, 8'h31, 8'h33};
    header_spec_t spec;
    window_t window;
    parse_t parsed;
    longint parse_before;
    longint out_before;
    int gtp;
    logic [7:0] next_type;
    $display("[%0d] families: GTP-U with S or PN and no E, byte 11 non-zero", cycle);
    drain();
    parse_before = expect_counter[COUNTER_PARSE];
    out_before = expect_counter[COUNTER_HEADERS_OUT];
    for (int outer = 0; outer < 2; outer++) begin
      for (int inner = 0; inner < 2; inner++) begin
        foreach (flag_values[f]) begin
          for (int round = 0; round < 2; round++) begin
            spec = stim.default_spec();
            spec.outer_v6 = outer;
            spec.inner_v6 = inner;
            spec.gtp_optional = 1;
            if (inner)
              spec.dest = stim.keys_v6[(f + round) % stim.keys_v6.size()];
            else
              spec.dest = stim.keys_v4[(f + round) % stim.keys_v4.size()];
            spec.inner_len = inner ? 1400 + f : 700 + f;
            window = stim.build_window(spec);

            // Set the flags and byte 11 over the 12-byte header that the window already has
            gtp = outer ? 48 : 28;
            next_type = round ? 8'(8'h01 + $urandom_range(0, 254)) : 8'h85;
            put_byte(window, gtp, flag_values[f]);
            put_byte(window, gtp + 11, next_type);
            parsed = parse(window);
            if (!parsed.ok || parsed.l_old != gtp + 12)
              fail($sformatf("model parse of flags %02h and byte 11 %02h gives ok %0d and L_old %0d, not %0d",
                             flag_values[f], next_type, parsed.ok, parsed.l_old, gtp + 12));
            stim.send_window(window, 11'(CONTEXT_PLAIN), stim.next_meta());
          end
        end
      end
    end
    drain();

    // Check that every one was sent and none was dropped for PARSE
    if (expect_counter[COUNTER_HEADERS_OUT] - out_before != 24)
      fail($sformatf("%0d of 24 headers with S or PN and no E were sent",
                     expect_counter[COUNTER_HEADERS_OUT] - out_before));
    stim.expect_read(REG_HEADERS_IN + 12'(4 * COUNTER_PARSE), 32'(parse_before), '1,
                     "DROP_PARSE after headers with S or PN and no E");
    run_ops();
  endtask

  task automatic test_multihome();
    header_spec_t spec;
    int pattern [$] = '{CONTEXT_A, CONTEXT_B, CONTEXT_A, CONTEXT_B, CONTEXT_BOTH, CONTEXT_C, CONTEXT_PLAIN};
    $display("[%0d] multihome: local, central, none and both matching", cycle);

    // Back-to-back headers whose stim.contexts share prefix bank 5
    for (int round = 0; round < 3; round++) begin
      foreach (pattern[p]) begin
        for (int choice = 0; choice < 3; choice++) begin
          spec = stim.default_spec();
          spec.inner_v6 = 1;
          spec.outer_v6 = (choice + p) % 2;
          spec.dest = stim.keys_v6[6 + (p % 2)];
          spec.source = stim.pick_source(pattern[p], (choice + round) % 3);
          spec.inner_len = 100 + choice;
          stim.send_spec(spec, pattern[p]);
        end
      end
    end

    // Inner IPv4 on a multihomed context takes the central branch
    spec = stim.default_spec();
    spec.dest = bytes_key(11, 0, 0, 1);
    stim.send_spec(spec, CONTEXT_A);
    stim.send_spec(spec, CONTEXT_B);

    // A destination match wins over the source prefix
    spec = stim.default_spec();
    spec.inner_v6 = 1;
    spec.dest = stim.keys_v6[0];
    spec.source = stim.prefix_a_local;
    stim.send_spec(spec, CONTEXT_A);
    drain();

    // Context update against live traffic: old and old, or new and new
    fork
      stim.send_random(60, 0);
      begin
        wait_cycles(30);
        stim.write_context(CONTEXT_A, 15, 18, 1, stim.prefix_b_local, stim.prefix_a_central);
        stim.write_context(CONTEXT_B, 17, 16, 0, stim.prefix_b_local, stim.prefix_b_central);
        run_ops();
      end
    join
    drain();
    foreach (pattern[p]) begin
      for (int choice = 0; choice < 3; choice++) begin
        spec = stim.default_spec();
        spec.inner_v6 = 1;
        spec.dest = stim.keys_v6[6];
        spec.source = stim.pick_source(pattern[p], choice);
        stim.send_spec(spec, pattern[p]);
      end
    end
    drain();
    check_prefix_addresses();
    stim.readback(KIND_CONTEXT, 0, CONTEXT_A);
    stim.readback(KIND_CONTEXT, 0, CONTEXT_B);
    final_checks();
  endtask

  // Multihomed contexts whose indexes differ from the bank's first in one address bit
  task automatic check_prefix_addresses();
    int indexes [$];
    logic [63:0] local_prefix [$];
    logic [63:0] central_prefix [$];
    header_spec_t spec;
    int index;
    $display("[%0d] multihome: random prefixes at single-bit index steps in every prefix bank", cycle);

    // Load the contexts, lowest index of each bank first
    for (int bank = 0; bank < 8; bank++) begin
      for (int step = -1; step < 8; step++) begin
        index = 256 * bank + ((step < 0) ? 0 : (1 << step));
        indexes.push_back(index);
        local_prefix.push_back({$urandom, $urandom});
        central_prefix.push_back({$urandom, $urandom});
        stim.write_context(index, 6'(1 + indexes.size() % 6), 6'(8 + indexes.size() % 11), 1,
                           local_prefix[$], central_prefix[$]);
      end
      run_ops();
    end

    // Local, central and a one-bit miss of the local prefix for each context
    foreach (indexes[n]) begin
      spec = stim.default_spec();
      spec.inner_v6 = 1;
      spec.outer_v6 = n % 2;
      spec.dest = stim.keys_v6[6];
      spec.inner_len = 200 + n;
      spec.source = local_prefix[n];
      stim.send_spec(spec, indexes[n]);
      spec.source = central_prefix[n];
      stim.send_spec(spec, indexes[n]);
      spec.source = local_prefix[n] ^ (64'h1 << ((7 * n) % 64));
      stim.send_spec(spec, indexes[n]);
    end
    drain();
  endtask

  task automatic test_drops();
    header_spec_t spec;
    $display("[%0d] drops: every parse error, template, reach", cycle);
    for (int error = 1; error < ERROR_KINDS; error++) begin
      for (int outer = 0; outer < 2; outer++) begin
        spec = stim.default_spec();
        spec.error = error;
        spec.outer_v6 = outer;
        spec.gtp_optional = 1;
        spec.extensions = (error == ERROR_EXTENSION_ZERO) ? 2 : 1;
        spec.inner_v6 = (error == ERROR_INNER_OUTSIDE) || outer;
        if (error == ERROR_INNER_OUTSIDE) begin
          spec.outer_v6 = 1;
          spec.extensions = 4;
          spec.extension_length = '{3, 3, 3, 2, 1};
        end
        if (spec.inner_v6)
          spec.dest = stim.keys_v6[0];
        stim.send_spec(spec, CONTEXT_PLAIN);
      end
    end

    // Template not valid
    spec = stim.default_spec();
    spec.dest = bytes_key(10, 9, 1, 1);
    stim.send_spec(spec, CONTEXT_PLAIN);
    spec.inner_v6 = 1;
    spec.dest = bytes_key(8'h20, 8'h01, 8'h0d, 8'hb8, 8'h00, 8'haa, 8'h00, 8'h00);
    stim.send_spec(spec, CONTEXT_PLAIN);

    // Displacement -SHIFT_REACH kept, -SHIFT_REACH - 4 dropped
    spec = stim.default_spec();
    spec.outer_v6 = 1;
    spec.gtp_optional = 1;
    spec.extensions = 4;
    spec.extension_length = '{3, 3, 2, 2, 1};
    spec.dest = bytes_key(10, 200, 0, 1);
    stim.send_spec(spec, CONTEXT_PLAIN);
    spec.extension_length = '{3, 3, 3, 2, 1};
    stim.send_spec(spec, CONTEXT_PLAIN);
    spec.dest = bytes_key(11, 0, 0, 2);
    stim.send_spec(spec, CONTEXT_PLAIN);

    // Mixed traffic with drops of every kind
    stim.send_random(80, 0, 10, 30);
    final_checks();
  endtask

  task automatic test_parity();
    header_spec_t spec;
    int level_index [8];
    logic [63:0] level_key [8];
    $display("[%0d] parity: injection in every table kind", cycle);

    // Inject a trie error on the path of a key at every level
    level_key[0] = bytes_key(8'h30, 0, 0, 0);
    level_key[1] = bytes_key(10, 1, 9, 9);
    level_key[2] = bytes_key(10, 1, 2, 77);
    level_key[3] = bytes_key(10, 1, 2, 3);
    level_key[4] = bytes_key(8'h20, 8'h01, 8'h0d, 8'hb8, 8'h00, 8'h05, 8'h00, 8'h00);
    level_key[5] = bytes_key(8'h20, 8'h01, 8'h0d, 8'hb8, 8'h00, 8'h05, 8'h00, 8'h00);
    level_key[6] = bytes_key(8'h2a, 8'h00, 8'h14, 8'h50, 8'h40, 8'h01, 8'h08, 8'h00);
    level_key[7] = bytes_key(8'h2a, 8'h00, 8'h14, 8'h50, 8'h40, 8'h01, 8'h08, 8'h01);
    stim.reg_write(REG_PARITY_INJECT, 32'h1);
    for (int level = 0; level < 8; level++) begin
      bit v6;
      int node;
      v6 = (level >= 4) || level == 0;
      node = v6;
      for (int k = 0; k < level; k++)
        node = model.trie[k][{node[2:0], level_key[level][8*k +: 8]}][2:0];
      level_index[level] = {node[2:0], level_key[level][8*level +: 8]};
      if (!model.trie_written[level][level_index[level]])
        fail($sformatf("parity test path for level %0d is not in the table", level));
      stim.write_trie(level, level_index[level], model.trie[level][level_index[level]][37:0]);
    end
    stim.reg_write(REG_PARITY_INJECT, 32'h0);
    stim.readback(KIND_TRIE, 3, level_index[3]);
    run_ops();
    for (int level = 0; level < 8; level++) begin
      spec = stim.default_spec();
      spec.inner_v6 = (level >= 4) || level == 0;
      spec.dest = level_key[level];
      stim.send_spec(spec, CONTEXT_PLAIN);
    end
    final_checks();

    // Interrupt follows status and enable
    stim.reg_write(REG_IRQ_ENABLE, 32'h400);
    run_ops();
    wait_cycles(12);
    if (ctl_irq)
      fail("ctl_irq high with only trie status bits set and only the template bit enabled");
    stim.reg_write(REG_IRQ_ENABLE, 32'h0FF, 4'h1);
    run_ops();
    wait_cycles(12);
    if (!ctl_irq)
      fail("ctl_irq low with trie status bits set and enabled");
    stim.expect_read(REG_IRQ_ENABLE, 32'h4FF, '1, "IRQ_ENABLE");

    // Clear with one byte lane only, then the rest
    run_ops();
    stim.reg_write(REG_PARITY_STATUS, 32'h0F0);
    run_ops();
    status_must &= ~11'h0F0;
    status_may &= ~11'h0F0;
    check_status();
    stim.reg_write(REG_PARITY_STATUS, 32'hFFFF_FF0F, 4'h2);
    check_status();
    stim.reg_write(REG_PARITY_STATUS, 32'h7FF);
    run_ops();
    status_must = '0;
    status_may = '0;
    check_status();
    run_ops();
    wait_cycles(12);
    if (ctl_irq)
      fail("ctl_irq high after PARITY_STATUS was cleared");

    // Repair the trie
    for (int level = 0; level < 8; level++)
      stim.write_trie(level, level_index[level], model.trie[level][level_index[level]][37:0]);

    // Context, prefix and template injection
    stim.reg_write(REG_PARITY_INJECT, 32'h2);
    stim.write_context(CONTEXT_C, 15, 16, 1, stim.prefix_c_local, stim.prefix_c_central);
    stim.reg_write(REG_PARITY_INJECT, 32'h4);
    stim.write_context(CONTEXT_A, 17, 16, 1, stim.prefix_a_local, stim.prefix_a_central);
    stim.write_context(CONTEXT_PLAIN, 17, 15, 0, stim.prefix_a_local, stim.prefix_a_central);
    stim.reg_write(REG_PARITY_INJECT, 32'h8);
    stim.write_template(13, model.template_data[13], 44, 0, 1);
    stim.reg_write(REG_PARITY_INJECT, 32'h0);
    stim.readback(KIND_CONTEXT, 0, CONTEXT_A);
    stim.readback(KIND_TEMPLATE, 0, 13);
    stim.expect_read(REG_PARITY_INJECT, 32'h0, '1, "PARITY_INJECT");
    run_ops();
    for (int n = 0; n < 3; n++) begin
      spec = stim.default_spec();
      spec.dest = bytes_key(11, 0, 0, 1);
      stim.send_spec(spec, CONTEXT_C);
      spec.inner_v6 = 1;
      spec.dest = stim.keys_v6[6];
      spec.source = stim.prefix_a_local;
      stim.send_spec(spec, CONTEXT_A);
      stim.send_spec(spec, CONTEXT_PLAIN);
      spec.inner_v6 = 0;
      spec.dest = bytes_key(11, 0, 0, 1);
      stim.send_spec(spec, CONTEXT_A);
      spec.inner_v6 = 1;
      spec.dest = stim.keys_v6[3];
      stim.send_spec(spec, CONTEXT_B);
    end
    final_checks();
    stim.reg_write(REG_IRQ_ENABLE, 32'h700);
    run_ops();
    wait_cycles(12);
    if (!ctl_irq)
      fail("ctl_irq low with context, prefix and template status set and enabled");
    stim.reg_write(REG_PARITY_STATUS, 32'h7FF);
    run_ops();
    status_must = '0;
    status_may = '0;

    // Repaired tables carry traffic again
    stim.write_context(CONTEXT_C, 15, 16, 1, stim.prefix_c_local, stim.prefix_c_central);
    stim.write_context(CONTEXT_A, 17, 16, 1, stim.prefix_a_local, stim.prefix_a_central);
    stim.write_template(13, model.template_data[13], 44, 0, 1);
    run_ops();
    stim.send_random(40, 0, 10);
    final_checks();
  endtask

  task automatic test_backpressure();
    longint accepted_before;
    $display("[%0d] backpressure: half-rate, single refusal, random ready, full hold buffer", cycle);
    sink_mode = SINK_HALF;
    stim.send_random(40, 0, 0);
    drain();
    sink_mode = SINK_ALWAYS;
    refuse_after_beat0 = 1;
    stim.send_random(6, 1, 0);
    drain();
    refuse_after_beat0 = 0;
    sink_mode = SINK_RANDOM;
    sink_percent = 40;
    stim.send_random(50, 0, 25);
    drain();

    // Stop the sink until the hold buffer is full
    sink_mode = SINK_OFF;
    accepted_before = accepted_headers;
    stim.send_random(80, 1, 0);
    wait_cycles(260);
    if (accepted_headers - accepted_before < 64 || accepted_headers - accepted_before > 67)
      fail($sformatf("%0d headers accepted with the output stopped, expected 64 to 67",
                     accepted_headers - accepted_before));
    $display("[%0d] %0d headers accepted with the output stopped", cycle, accepted_headers - accepted_before);
    sink_mode = SINK_HALF;
    final_checks();
  endtask

  task automatic test_framing();
    header_spec_t spec;
    window_t window;
    $display("[%0d] framing: last bit errors and gaps", cycle);
    spec = stim.default_spec();

    // Beat 0 position with last set: discarded
    window = stim.build_window(spec);
    stim.send_beat(window[1023:512], 1, 11'h7, 24'hBAD000);
    stim.send_spec(spec, CONTEXT_PLAIN);

    // Beat 1 position with last clear: the new beat becomes beat 0
    window = stim.build_window(spec);
    stim.send_beat(window[511:0], 0, 11'(CONTEXT_A), 24'hBAD001);
    stim.send_beat(window[511:0], 0, 11'(CONTEXT_PLAIN), stim.next_meta());
    stim.send_beat(window[1023:512], 1, 11'h0, 24'h0);
    stim.send_beat(window[511:0], 0, 11'(CONTEXT_A), 24'hBAD002);
    stim.send_beat(window[511:0], 0, 11'(CONTEXT_PLAIN), stim.next_meta(), 3);
    stim.send_beat(window[1023:512], 1, 11'h0, 24'h0, 2);

    // Two framing errors in a row, then gaps
    stim.send_beat(window[1023:512], 1, 11'h1, 24'hBAD003);
    stim.send_beat(window[1023:512], 1, 11'h1, 24'hBAD004, 1);
    for (int gap = 0; gap < 6; gap++)
      stim.send_spec(spec, CONTEXT_PLAIN, gap % 3, gap);
    stim.send_random(60, 0, 40);
    for (int n = 0; n < 10; n++) begin
      window = stim.build_window(stim.random_spec());
      stim.send_beat(window[511:0], $urandom_range(0, 3) == 0, 11'(CONTEXT_PLAIN), stim.next_meta(), $urandom_range(0, 2));
      stim.send_beat(window[1023:512], $urandom_range(0, 3) != 0, 11'(CONTEXT_PLAIN), stim.next_meta(), $urandom_range(0, 2));
    end
    stim.send_random(10, 0, 0);
    final_checks();
  endtask

  task automatic test_core_reset();
    $display("[%0d] core_reset: reset in mid-traffic, then traffic and control in the first cycle", cycle);
    stim.send_random(60, 0, 10);
    wait_cycles(70);

    // Short pulse is stretched; the header driver keeps offering throughout
    core_reset_pulse(3);
    wait_cycles(2);
    stim.tx_beats.delete();
    stim.send_random(40, 0, 0);
    wait_master_ready();
    stim.expect_read(REG_ID, ID_VALUE, '1, "ID after core reset");
    final_checks();
    stim.readback(KIND_TEMPLATE, 0, 4);
    stim.readback(KIND_TRIE, 0, 1 * 256 + 8'h20);
    run_ops();

    // Longer reset with a commit in flight
    stim.send_random(30, 0, 0);
    wait_cycles(20);
    stim.stage_word(0, 32'h0000_0455);
    stim.stage_word(1, 32'h0000_0012);
    stim.set_select(KIND_TRIE, 6, 2047);
    stim.commit_selected(0);
    run_ops();
    core_reset_request = 1;
    close_commit(cycle);
    wait_cycles(14);
    core_reset_request = 0;
    reset_control_shadow();
    stim.tx_beats.delete();
    stim.send_random(20, 0, 0);
    wait_master_ready();
    stim.expect_read(REG_HEADERS_IN, 32'h0, 32'h0, "first access after reset");
    stim.readback(KIND_TRIE, 6, 2047);
    run_ops();
    final_checks();
    if (expect_ctl_episode)
      fail("ctl_rst_out_n did not pulse after the core reset");

    // Clear a finished readback by a core reset
    stim.readback(KIND_TEMPLATE, 0, 4);
    run_ops();
    core_reset_pulse(3);
    wait_master_ready();
    check_readback_cleared("core reset");
    final_checks();
    if (expect_ctl_episode)
      fail("ctl_rst_out_n did not pulse after the core reset following a readback");

    // Table commands at a core reset
    check_commands_at_reset(0);
    final_checks();
  endtask

  task automatic test_ctl_reset();
    logic [31:0] data;
    longint edges;
    $display("[%0d] ctl_reset: control reset alone in mid-traffic", cycle);
    stim.reg_write(REG_IRQ_ENABLE, 32'h7FF);
    stim.reg_write(REG_PARITY_INJECT, 32'h0);
    stim.reg_write(REG_TEMPLATE_ATTR, 32'h0000_0230);
    run_ops();
    stim.send_random(80, 0, 5);
    wait_cycles(40);

    // Commit copied just before the reset completes
    stim.stage_word(5, 32'hDEAD_BEEF);
    stim.stage_word(0, 32'h0000_0000);
    stim.stage_word(1, 32'h0000_0000);
    stim.set_select(KIND_TRIE, 7, 2046);
    stim.commit_selected(0);
    run_ops();
    wait_cycles(2);
    ctl_reset_request = 1;
    close_commit(cycle + 8);
    wait_cycles(6);
    ctl_reset_request = 0;
    reset_control_shadow();
    wait_master_ready();
    stim.expect_read(REG_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after control reset");
    stim.expect_read(REG_TEMPLATE_ATTR, 32'h0, '1, "TEMPLATE_ATTR after control reset");
    stim.expect_read(REG_TABLE_SELECT, 32'h0, '1, "TABLE_SELECT after control reset");
    stim.expect_read(REG_TABLE_WDATA + 12'h14, 32'h0, '1, "TABLE_WDATA5 after control reset");
    stim.readback(KIND_TRIE, 7, 2046);
    run_ops();
    final_checks();
    if (expect_ctl_episode)
      fail("ctl_rst_out_n did not pulse after the control reset");

    // Second control reset with a read outstanding, then a read in the first cycle
    stim.send_random(30, 0, 0);
    fork
      axi_read(REG_HEADERS_IN, data, 0, 6);
      begin
        wait_cycles(3);
        ctl_reset_request = 1;
        wait_cycles(2);
        ctl_reset_request = 0;
      end
    join
    reset_control_shadow();
    wait_master_ready();
    stim.expect_read(REG_ID, ID_VALUE, '1, "ID in the first cycle after control reset");
    final_checks();
    if (expect_ctl_episode)
      fail("ctl_rst_out_n did not pulse after the second control reset");

    // One-cycle control reset still gives the master two edges in reset
    ctl_reset_request = 1;
    wait_cycles(1);
    ctl_reset_request = 0;
    reset_control_shadow();
    wait_cycles(4);
    wait_master_ready();
    stim.expect_read(REG_ID, ID_VALUE, '1, "ID after a one-cycle control reset");
    run_ops();
    if (expect_ctl_episode)
      fail("ctl_rst_out_n did not pulse after a one-cycle control reset");

    // Pulses of one to four cycles from either phase of ctl_clk_out, each followed by a read
    stim.send_random(60, 0, 0);
    for (int length = 1; length <= 4; length++) begin
      for (int phase = 0; phase < 2; phase++) begin
        $display("[%0d] ctl_reset: %0d-cycle pulse, %0d cycles after a ctl_clk_out edge", cycle, length, phase);
        edges = ctl_edges;
        while (ctl_edges == edges)
          @(negedge core_clk);
        wait_cycles(phase);
        ctl_reset_request = 1;
        wait_cycles(length);
        ctl_reset_request = 0;
        reset_control_shadow();
        wait_cycles(4);
        wait_master_ready();
        stim.expect_read(REG_ID, ID_VALUE, '1, "ID in the first cycle after a control reset");
        run_ops();
        if (expect_ctl_episode)
          fail($sformatf("ctl_rst_out_n did not pulse after a %0d-cycle control reset", length));
      end
    end
    final_checks();

    // Clear a finished readback by a control reset
    stim.readback(KIND_TEMPLATE, 0, 4);
    run_ops();
    ctl_reset_request = 1;
    wait_cycles(1);
    ctl_reset_request = 0;
    reset_control_shadow();
    wait_cycles(4);
    wait_master_ready();
    check_readback_cleared("control reset");
    if (expect_ctl_episode)
      fail("ctl_rst_out_n did not pulse after the control reset following a readback");

    // Table commands at a control reset
    check_commands_at_reset(1);
    final_checks();
  endtask

  // Entries commanded at a reset, on no header's path
  localparam int TARGET_TRIE_EVEN = 0;
  localparam int TARGET_TRIE_ODD = 1;
  localparam int TARGET_CONTEXT = 2;
  localparam int TARGET_TEMPLATE = 3;
  localparam int TARGET_TRIE_INDEX = 2045;
  localparam int TARGET_CONTEXT_INDEX = 'h3E5;
  localparam int TARGET_BRANCH = 62;

  function automatic int target_kind(int target);
    case (target)
      TARGET_CONTEXT: return KIND_CONTEXT;
      TARGET_TEMPLATE: return KIND_TEMPLATE;
      default: return KIND_TRIE;
    endcase
  endfunction

  function automatic int target_level(int target);
    return (target == TARGET_TRIE_EVEN) ? 2 : (target == TARGET_TRIE_ODD) ? 5 : 0;
  endfunction

  function automatic int target_index(int target);
    case (target)
      TARGET_CONTEXT: return TARGET_CONTEXT_INDEX;
      TARGET_TEMPLATE: return TARGET_BRANCH;
      default: return TARGET_TRIE_INDEX;
    endcase
  endfunction

  function automatic string target_name(int target);
    case (target)
      TARGET_TRIE_EVEN: return "trie level 2";
      TARGET_TRIE_ODD: return "trie level 5";
      TARGET_CONTEXT: return "context";
      default: return "template";
    endcase
  endfunction

  // Stage a random entry that differs from the one in the table
  function automatic void stage_new_entry(int target);
    logic [37:0] body;
    logic [63:0] local_prefix;
    logic [63:0] central_prefix;
    logic [12:0] fields;
    logic [511:0] data;
    case (target)
      TARGET_CONTEXT: begin
        do begin
          local_prefix = {$urandom, $urandom};
          central_prefix = {$urandom, $urandom};
          fields = 13'($urandom);
        end while ({central_prefix, local_prefix} == model.prefix_word[TARGET_CONTEXT_INDEX]);
        stim.stage_context(TARGET_CONTEXT_INDEX, fields[5:0], fields[11:6], fields[12], local_prefix, central_prefix);
      end
      TARGET_TEMPLATE: begin
        do begin
          for (int i = 0; i < 16; i++)
            data[32*i +: 32] = $urandom;
        end while (data == model.template_data[TARGET_BRANCH]);
        stim.stage_template(TARGET_BRANCH, data, 28 + 4 * $urandom_range(0, 9), 1'($urandom), 1'($urandom));
      end
      default: begin
        do
          body = {6'($urandom), $urandom};
        while (body == model.trie[target_level(target)][TARGET_TRIE_INDEX][37:0]);
        stim.stage_trie(target_level(target), TARGET_TRIE_INDEX, body);
      end
    endcase
  endfunction

  function automatic string edge_name(string base, longint offset);
    if (offset == 0)
      return base;
    return (offset < 0) ? $sformatf("%s%0d", base, offset) : $sformatf("%s+%0d", base, offset);
  endfunction

  // One TABLE_COMMAND write placed against a reset. Offset is the edge at which
  // the write takes effect less R, or less C for a control reset.
  task automatic command_at_reset(bit control, int target, bit write, int offset, int length);
    longint sync;
    longint start;
    longint reset_at;
    longint reset_edge;
    string base;
    string reset_name;
    string command_name;
    string label;
    base = control ? "C" : "R";
    reset_name = control ? "control" : "core";
    command_name = write ? "write commit" : "readback";
    label = $sformatf("%s %s at %s against a %0d-cycle %s reset", target_name(target), command_name,
                      edge_name(base, offset), length, reset_name);

    // Write the old entry, then stage the new one, which a readback must leave unwritten
    stage_new_entry(target);
    stim.commit_selected();
    stage_new_entry(target);
    run_ops();

    // Offer the write just after a ctl_clk_out edge, so that both handshakes are
    // on the next edge and the write takes effect on the one after
    sync = ctl_edges;
    while (ctl_edges == sync)
      @(negedge core_clk);
    start = cycle;
    #(period_ns / 8.0);
    arm_probe();
    probe_write_done = 0;
    fork
      begin
        axi_write(REG_TABLE_COMMAND, write ? 32'h1 : 32'h2);
        probe_write_done = 1;
      end
    join_none

    // Request the reset one falling edge ahead of the edge that samples it
    reset_at = start + 4 - offset;
    if (reset_at - 2 > start) begin
      repeat (int'(reset_at - 2 - start)) @(negedge core_clk);
      #(period_ns / 8.0);
    end
    if (control)
      ctl_reset_request = 1;
    else
      core_reset_request = 1;
    repeat (length) @(negedge core_clk);
    #(period_ns / 8.0);
    if (control)
      ctl_reset_request = 0;
    else
      core_reset_request = 0;
    while (!probe_write_done)
      @(negedge core_clk);

    wait_master_ready();
    probe_armed = 0;

    // Record a write commit that completes before the table port takes the reset
    if (write && offset <= 1 && probe_effect_edge >= 0) begin
      record_commit(probe_effect_edge);
      close_commit(probe_effect_edge + 8);
    end
    reset_control_shadow();

    // Check the placement of the write against the reset
    reset_edge = control ? probe_ctl_low_edge : probe_core_low_edge;
    $display("[%0d] %s: handshakes at %0d, takes effect at %0d, %s = %0d, so %s", cycle, label, probe_aw_edge,
             probe_effect_edge, base, reset_edge, edge_name(base, probe_effect_edge - reset_edge));
    if (probe_effect_edge < 0 || reset_edge < 0 || probe_effect_edge - reset_edge != offset)
      fail($sformatf("%s: the write took effect at edge %0d with %s at %0d", label, probe_effect_edge, base,
                     reset_edge));
    if (probe_bvalid_edge >= 0 && probe_bvalid_edge != probe_effect_edge)
      fail($sformatf("%s: bvalid rose at edge %0d, not at %0d where the write took effect", label,
                     probe_bvalid_edge, probe_effect_edge));

    // Check that the command has ended and a readback left no data
    stim.expect_read(REG_TABLE_COMMAND, 32'h0, 32'h8000_0000, $sformatf("busy after the %s", label));
    if (!write) begin
      for (int i = 0; i < 16; i++)
        stim.expect_read(REG_TABLE_RDATA + 12'(4 * i), 32'h0, '1,
                         $sformatf("TABLE_RDATA%0d after the %s", i, label));
      stim.expect_read(REG_TABLE_RATTR, 32'h0, '1, $sformatf("TABLE_RATTR after the %s", label));
      stim.expect_read(REG_TABLE_RCSUM, 32'h0, '1, $sformatf("TABLE_RCSUM after the %s", label));
    end

    // Read the entry back with another entry staged, which no earlier request may write
    stage_new_entry(target);
    stim.readback(target_kind(target), target_level(target), target_index(target),
                  $sformatf(" after the %s", label));
    stim.readback(KIND_TRIE, 0, 0, $sformatf(" after the %s", label));
    run_ops();
    if (expect_ctl_episode)
      fail($sformatf("ctl_rst_out_n did not pulse after the %s", label));
  endtask

  // Write commits and readbacks of every table kind from R-1 or C-1 to R+2 or C+2
  task automatic check_commands_at_reset(bit control);
    int offsets [4] = '{-1, 0, 1, 2};
    string name;
    name = control ? "ctl_reset" : "core_reset";
    $display("[%0d] %s: table commands that take effect from one edge before to two edges after the reset", cycle,
             name);

    // Write trie level 0 entry 0, which the reset value of TABLE_SELECT names
    // A command taken again after the reset would write it with the cleared
    // staging registers, so each episode reads it back.
    stim.write_trie(0, 0, {6'h2A, $urandom});
    run_ops();
    master_follows_port_reset = 1;
    for (int target = 0; target < 4; target++)
      for (int write = 1; write >= 0; write--)
        foreach (offsets[o])
          for (int length = 1; length <= 3; length++)
            command_at_reset(control, target, write, offsets[o], length);
    master_follows_port_reset = 0;
  endtask

  // Read the readback registers, which must read 0 after either reset
  task automatic check_readback_cleared(string after);
    $display("[%0d] readback registers after the %s", cycle, after);
    for (int i = 0; i < 16; i++)
      stim.expect_read(REG_TABLE_RDATA + 12'(4 * i), 32'h0, '1, $sformatf("TABLE_RDATA%0d after the %s", i, after));
    stim.expect_read(REG_TABLE_RATTR, 32'h0, '1, $sformatf("TABLE_RATTR after the %s", after));
    stim.expect_read(REG_TABLE_RCSUM, 32'h0, '1, $sformatf("TABLE_RCSUM after the %s", after));
    run_ops();
  endtask

  task automatic test_reset_order();
    header_spec_t spec;
    $display("[%0d] reset_order: control released first at power-up", cycle);
    stim.define_routes();
    stim.plan_trie();

    // Table load before the first header, then a header after a long idle
    stim.write_template(1, {16{$urandom}}, 36, 0, 1);
    stim.write_template(10, {16{$urandom}}, 60, 0, 1);
    stim.write_context(CONTEXT_PLAIN, 17, 1, 0, stim.prefix_a_local, stim.prefix_a_central);
    foreach (stim.trie_plan[i])
      if (i / 2048 <= 1)
        stim.write_trie(i / 2048, i % 2048, stim.trie_plan[i]);
    stim.keys_v4 = '{bytes_key(10, 200, 0, 1), bytes_key(11, 0, 0, 1)};
    stim.keys_v6 = '{bytes_key(8'h30, 8'h00, 8'h00, 8'h00)};
    run_ops();
    spec = stim.default_spec();
    spec.dest = stim.keys_v4[0];
    stim.send_spec(spec, CONTEXT_PLAIN);
    drain();
    wait_cycles(400);
    stim.send_spec(spec, CONTEXT_PLAIN);
    spec.dest = stim.keys_v4[1];
    stim.send_spec(spec, CONTEXT_PLAIN);
    final_checks();

    // Both resets again, core released first
    $display("[%0d] reset_order: core released first", cycle);
    core_reset_request = 1;
    ctl_reset_request = 1;
    wait_cycles(16);
    core_reset_request = 0;
    wait_cycles(15);
    ctl_reset_request = 0;
    reset_control_shadow();
    wait_master_ready();
    stim.write_template(1, {16{$urandom}}, 40, 0, 1);
    run_ops();
    if (expect_ctl_episode)
      fail("ctl_rst_out_n did not pulse after the resets");
    stim.send_spec(spec, CONTEXT_PLAIN);
    stim.send_random(20, 0, 10);
    final_checks();
  endtask

  task automatic test_commits();
    header_spec_t spec;
    $display("[%0d] commits: template and context updates against queued headers", cycle);

    // Template change while headers for that branch wait behind the output
    spec = stim.default_spec();
    spec.ihl = 6;
    spec.gtp_optional = 1;
    spec.dest = bytes_key(10, 1, 2, 77);
    sink_mode = SINK_OFF;
    for (int n = 0; n < 12; n++)
      stim.send_spec(spec, CONTEXT_PLAIN);
    wait_sent();
    wait_cycles(30);
    stim.write_template(3, {16{$urandom}}, 64, 1, 1);
    run_ops();
    sink_mode = SINK_ALWAYS;
    drain();
    begin
      int grown;
      grown = 0;
      foreach (out_deltas[i])
        if (out_deltas[i] == 8'd20)
          grown++;
      if (grown < 9)
        fail($sformatf("only %0d of 12 queued headers used the new template", grown));
    end

    // Commits at every phase of a header stream
    for (int offset = 0; offset < 6; offset++) begin
      fork
        for (int n = 0; n < 10; n++)
          stim.send_spec(spec, CONTEXT_PLAIN);
        begin
          wait_cycles(12 + offset);
          stim.write_template(3, {16{$urandom}}, (offset % 2) ? 44 : 36, 0, 1);
          run_ops();
        end
      join
    end
    drain();

    // Template stim.readback on the edge after an issue, with issues every slot
    stim.send_random(60, 1, 0);
    wait_cycles(24);
    for (int n = 0; n < 4; n++)
      stim.readback(KIND_TEMPLATE, 0, (n < 3) ? n + 4 : 8);
    run_ops();
    drain();

    // Trie and context updates under traffic
    fork
      stim.send_random(80, 0, 0);
      begin
        wait_cycles(20);
        stim.write_trie(2, {3'(model.trie[1][{3'd0, 8'd1}][2:0]), 8'd2}, 38'h0);
        stim.write_trie(0, {3'd0, 8'd192}, {27'h0, 1'b1, 6'd9, 4'h0});
        stim.write_context(CONTEXT_B, 15, 17, 1, stim.prefix_b_central, stim.prefix_b_local);
        stim.write_context(CONTEXT_BOTH, 16, 18, 1, stim.prefix_both, stim.prefix_a_local);
        run_ops();
      end
    join
    final_checks();

    // Core reset during a commit: the commit completes
    stim.set_select(KIND_CONTEXT, 0, 11'h3A1);
    stim.stage_word(4, 32'h0000_1ABC);
    stim.commit_selected(0);
    run_ops();
    core_reset_request = 1;
    close_commit(cycle + 8);
    wait_cycles(12);
    core_reset_request = 0;
    reset_control_shadow();
    wait_master_ready();
    stim.readback(KIND_CONTEXT, 0, 11'h3A1);
    stim.readback(KIND_TEMPLATE, 0, 3);
    stim.readback(KIND_TRIE, 0, {3'd0, 8'd192});
    run_ops();
    stim.send_random(20, 0, 0);
    final_checks();
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] second_data;
    $display("[%0d] axi: channel order, back-pressure, strobes, unmapped addresses", cycle);
    stim.expect_read(REG_ID, ID_VALUE, '1, "ID");

    // AW and W in different cycles, both orders, with B and R back-pressure
    stim.reg_write(REG_TABLE_WDATA + 12'h8, 32'hA5A5_0001, 4'hF, 0, 3, 2);
    stim.reg_write(REG_TABLE_WDATA + 12'hC, 32'h5A5A_0002, 4'hF, 3, 0, 4);
    stim.expect_read(REG_TABLE_WDATA + 12'h8, 32'hA5A5_0001, '1, "WDATA2");
    stim.expect_read(REG_TABLE_WDATA + 12'hC, 32'h5A5A_0002, '1, "WDATA3", 2, 5);

    // Byte strobes on every RW register
    stim.reg_write(REG_TABLE_SELECT, 32'hFFFF_FFFF, 4'h0);
    stim.expect_read(REG_TABLE_SELECT, stim.planned_select, 32'h0003_77FF, "TABLE_SELECT");
    stim.reg_write(REG_TABLE_SELECT, 32'h0002_1234, 4'h4);
    stim.expect_read(REG_TABLE_SELECT, stim.planned_select, 32'h0003_77FF, "TABLE_SELECT");
    stim.reg_write(REG_TABLE_SELECT, 32'h0000_1234, 4'h1);
    stim.expect_read(REG_TABLE_SELECT, stim.planned_select, 32'h0003_77FF, "TABLE_SELECT");
    for (int i = 0; i < 16; i++)
      stim.reg_write(REG_TABLE_WDATA + 12'(4 * i), $urandom, 4'(i));
    for (int i = 0; i < 16; i++)
      stim.expect_read(REG_TABLE_WDATA + 12'(4 * i), stim.planned_staged[i], '1, "TABLE_WDATA after strobed write");
    stim.reg_write(REG_TEMPLATE_ATTR, 32'h0000_032C, 4'h2);
    stim.expect_read(REG_TEMPLATE_ATTR, stim.planned_attr, 32'h0000_037F, "TEMPLATE_ATTR");
    stim.reg_write(REG_TEMPLATE_ATTR, 32'h0000_032C, 4'h1);
    stim.expect_read(REG_TEMPLATE_ATTR, stim.planned_attr, 32'h0000_037F, "TEMPLATE_ATTR");
    stim.reg_write(REG_IRQ_ENABLE, 32'h0000_0555, 4'h2);
    stim.expect_read(REG_IRQ_ENABLE, 32'h0000_0500, 32'h0000_07FF, "IRQ_ENABLE");
    stim.reg_write(REG_IRQ_ENABLE, 32'h0000_0000);
    stim.reg_write(REG_PARITY_INJECT, 32'h0000_000F, 4'h0);
    stim.expect_read(REG_PARITY_INJECT, 32'h0, 32'hF, "PARITY_INJECT");

    // Unmapped and read-only addresses
    stim.expect_read(12'h01C, 32'h0, '1, "unmapped 0x01C");
    stim.expect_read(12'h100, 32'h0, '1, "unmapped 0x100");
    stim.expect_read(12'hFFC, 32'h0, '1, "unmapped 0xFFC");
    stim.reg_write(12'h100, 32'hFFFF_FFFF);
    stim.reg_write(12'h01C, 32'hFFFF_FFFF);
    stim.reg_write(REG_ID, 32'h0);
    stim.reg_write(REG_HEADERS_IN, 32'h1234);
    stim.expect_read(12'h01C, 32'h0, '1, "unmapped 0x01C after write");
    stim.expect_read(REG_ID, ID_VALUE, '1, "ID after write");
    stim.expect_read(REG_HEADERS_IN, 32'h0, '1, "HEADERS_IN after write");
    stim.expect_read(REG_TABLE_SELECT, stim.planned_select, 32'h0003_77FF, "TABLE_SELECT after unmapped write");

    // Command with its byte lane off does nothing
    stim.reg_write(REG_TABLE_SELECT, 32'h0002_0005);
    stim.reg_write(REG_TABLE_COMMAND, 32'h1, 4'hE);
    run_ops();
    wait_cycles(20);
    stim.expect_read(REG_TABLE_COMMAND, 32'h0, 32'h8000_0000, "TABLE_COMMAND busy");
    stim.readback(KIND_TEMPLATE, 0, 5);
    run_ops();

    // Read and write together, with traffic
    stim.send_random(40, 0, 10);
    for (int n = 0; n < 4; n++) begin
      fork
        axi_write(REG_TABLE_WDATA + 12'h4, 32'(n), 4'hF, n, 3 - n, n % 2);
        axi_read(REG_ID, data, 3 - n, n);
      join
      if (data != ID_VALUE)
        fail("ID read beside a write returned wrong data");
    end
    stim.planned_staged[1] = 32'h3;
    staged[1] = 32'h3;
    stim.expect_read(REG_TABLE_WDATA + 12'h4, 32'h3, '1, "WDATA1 after writes beside reads");
    stim.write_trie(4, 1999, {$urandom, 6'h0});
    stim.readback(KIND_TRIE, 4, 1999);
    run_ops();

    // Next read address offered while the last read waits for its data
    $display("[%0d] axi: read address offered ahead of the data, R held for 0 to 6 cycles", cycle);
    for (int n = 0; n < 4; n++) begin
      fork
        axi_read(REG_ID, data, 0, 2 * n);
        begin
          #(period_ns / 16.0);
          axi_read(REG_TABLE_WDATA + 12'h4, second_data, 0, n % 2, 1);
        end
      join
      if (data != ID_VALUE)
        fail($sformatf("ID read with the next address offered returned %08h", data));
      if (second_data != staged[1])
        fail($sformatf("WDATA1 read offered ahead returned %08h, expected %08h", second_data, staged[1]));
    end

    check_register_aliasing();
    final_checks();
  endtask

  // Write each RW register in turn and read all of them back, so that a write which
  // also lands on another register shows up there
  task automatic check_register_aliasing();
    logic [11:0] address [$];
    logic [31:0] mask [$];
    logic [31:0] value [20];
    bit writable;
    int i;
    $display("[%0d] axi: address aliasing sweep over the RW registers", cycle);
    address = '{REG_IRQ_ENABLE, REG_PARITY_INJECT, REG_TABLE_SELECT, REG_TEMPLATE_ATTR};
    mask = '{32'h0000_07FF, 32'h0000_000F, 32'h0003_77FF, 32'h0000_037F};
    for (int w = 0; w < 16; w++) begin
      address.push_back(REG_TABLE_WDATA + 12'(4 * w));
      mask.push_back(32'hFFFF_FFFF);
    end

    // Bit j of register i holds bit (j + pass / 2) % 5 of i, so every pair of registers
    // differs in every field bit in some pass, and each pattern is written in both orders
    for (int pass = 0; pass < 10; pass++) begin
      for (int n = 0; n < address.size(); n++) begin
        i = (pass % 2) ? address.size() - 1 - n : n;
        for (int j = 0; j < 32; j++)
          value[i][j] = i[(j + pass / 2) % 5];
        value[i] &= mask[i];
        stim.reg_write(address[i], value[i]);
      end
      for (int n = 0; n < address.size(); n++)
        stim.expect_read(address[n], value[n], mask[n], $sformatf("after the writes of pass %0d", pass));
      run_ops();
    end

    // All ones to every other address and to the RW offsets with a high address bit set
    foreach (address[n]) begin
      value[n] = '0;
      stim.reg_write(address[n], '0);
    end
    for (int offset = 0; offset < 'h100; offset += 4) begin
      writable = 0;
      foreach (address[n])
        if (address[n] == 12'(offset))
          writable = 1;
      if (!writable)
        stim.reg_write(12'(offset), (12'(offset) == REG_TABLE_COMMAND) ? 32'hFFFF_FFFC : 32'hFFFF_FFFF);
    end
    foreach (address[n])
      for (int high = 8; high < 12; high++)
        stim.reg_write(address[n] | (12'h1 << high), 32'hFFFF_FFFF);
    foreach (address[n])
      stim.expect_read(address[n], 32'h0, mask[n], "after writes to every other address");
    run_ops();

    // Write data that arrives before its address must not reach the register written last
    foreach (address[n]) begin
      value[n] = $urandom & mask[n];
      stim.reg_write(address[n], value[n]);
      stim.reg_write(address[(n + 1) % address.size()], ~value[n] & mask[(n + 1) % address.size()], 4'hF, 3, 0, 0);
      stim.expect_read(address[n], value[n], mask[n], "after a write with its data ahead of its address");
    end
    run_ops();

    // Leave the RW registers cleared
    foreach (address[n])
      stim.reg_write(address[n], '0);
    run_ops();
  endtask

  // ------------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------------

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("[0] test %s, core_clk period %0.3f ns", test_name, period_ns);
    for (int i = 0; i < 7; i++)
      expect_counter[i] = 0;
    for (int i = 0; i < 16; i++)
      staged[i] = '0;
    if (test_name == "workload")
      cycle_limit = 16000;
    if (test_name == "core_reset" || test_name == "ctl_reset")
      cycle_limit = 60000;

    power_up(test_name == "reset_order" ? 2 : 0);
    stim.expect_read(REG_ID, ID_VALUE, '1, "ID");
    run_ops();
    if (expect_ctl_episode)
      fail("ctl_rst_out_n did not pulse at power-up");
    if (test_name != "reset_order")
      load_tables();

    case (test_name)
      "workload": test_workload();
      "families": test_families();
      "multihome": test_multihome();
      "drops": test_drops();
      "parity": test_parity();
      "backpressure": test_backpressure();
      "framing": test_framing();
      "core_reset": test_core_reset();
      "ctl_reset": test_ctl_reset();
      "reset_order": test_reset_order();
      "commits": test_commits();
      "axi": test_axi();
      "idle": test_idle();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (errors > 0)
      $fatal(1, "BENCH FAIL %0d errors in test %s", errors, test_name);
    $display("BENCH PASS");
    $finish(0);
  end

endmodule
