// ULCL reference model
`timescale 1ns/1ps

package ulcl_model;

  import ulcl_pkg::*;

  localparam int KIND_TRIE = 0;
  localparam int KIND_CONTEXT = 1;
  localparam int KIND_TEMPLATE = 2;

  localparam int STATUS_CONTEXT = 8;
  localparam int STATUS_PREFIX = 9;
  localparam int STATUS_TEMPLATE = 10;

  typedef logic [1023:0] window_t;

  typedef struct packed {
    logic [7:0]  parity;
    logic [15:0] csum;
    logic        valid;
    logic        v6;
    logic [6:0]  len;
  } template_attr_t;

  typedef struct {
    bit          ok;
    bit          v6;
    int          l_old;
    int          extensions;
    logic [63:0] key;
    logic [63:0] src64;
    logic [15:0] inner_len;
  } parse_t;

  typedef struct {
    logic [2:0]   drop;
    logic [511:0] beat0;
    logic [511:0] beat1;
    logic [23:0]  meta;
    logic [5:0]   branch;
    logic [7:0]   delta;
    logic [10:0]  status_must;
    logic [10:0]  status_may;
    bit           unwritten;
  } outcome_t;

  // Byte access
  function automatic logic [7:0] window_byte(window_t window, int i);
    if (i < 0 || i > 127)
      return 8'h00;
    return window[8*i +: 8];
  endfunction

  function automatic logic [15:0] window_word(window_t window, int i);
    return {window_byte(window, i), window_byte(window, i + 1)};
  endfunction

  // Parity helpers
  function automatic logic [38:0] with_parity(logic [37:0] body);
    return {^body, body};
  endfunction

  function automatic logic [7:0] prefix_parity(logic [127:0] word);
    logic [7:0] parity;
    for (int j = 0; j < 8; j++)
      parity[j] = ^word[16*j +: 16];
    return parity;
  endfunction

  function automatic logic [7:0] template_parity(logic [511:0] data);
    logic [7:0] parity;
    for (int j = 0; j < 8; j++)
      parity[j] = ^data[64*j +: 64];
    return parity;
  endfunction

  // One's complement sum with end-around carry
  function automatic logic [15:0] fold(logic [31:0] sum);
    logic [31:0] value;
    value = sum;
    while (value[31:16] != 0)
      value = {16'h0, value[15:0]} + {16'h0, value[31:16]};
    return value[15:0];
  endfunction

  function automatic logic [15:0] template_csum(logic [511:0] data);
    logic [31:0] sum;
    sum = 0;
    for (int w = 0; w < 10; w++) begin
      if (w != 1 && w != 5)
        sum = sum + {16'h0, data[16*w +: 8], data[16*w + 8 +: 8]};
    end
    return fold(sum);
  endfunction

  // Outer and inner parse
  function automatic parse_t parse(window_t window);
    parse_t result;
    int version;
    int ip_length;
    int udp;
    int gtp;
    int offset;
    int next_type;
    int length;
    logic [7:0] flags;
    int inner_version;

    result.ok = 0;
    result.v6 = 0;
    result.l_old = 0;
    result.extensions = 0;
    result.key = '0;
    result.src64 = '0;
    result.inner_len = '0;

    version = window_byte(window, 0) >> 4;
    if (version == 4) begin
      if (window_byte(window, 0)[3:0] < 5)
        return result;
      if (window_byte(window, 9) != 8'd17)
        return result;
      ip_length = 4 * window_byte(window, 0)[3:0];
    end
    else if (version == 6) begin
      if (window_byte(window, 6) != 8'd17)
        return result;
      ip_length = 40;
    end
    else begin
      return result;
    end

    udp = ip_length;
    if (window_word(window, udp + 2) != GTPU_PORT)
      return result;

    gtp = udp + 8;
    flags = window_byte(window, gtp);
    if (flags[7:5] != 3'd1 || flags[4] != 1'b1)
      return result;
    if (window_byte(window, gtp + 1) != 8'hFF)
      return result;
    // Byte 11 is a next extension type only with E set
    offset = (flags[2:0] != 0) ? gtp + 12 : gtp + 8;
    next_type = flags[2] ? window_byte(window, gtp + 11) : 0;

    // Walk the extension chain
    while (next_type != 0) begin
      if (result.extensions == 4)
        return result;
      length = window_byte(window, offset);
      if (length == 0)
        return result;
      next_type = window_byte(window, offset + 4 * length - 1);
      offset = offset + 4 * length;
      result.extensions++;
    end

    result.l_old = offset;
    inner_version = window_byte(window, offset) >> 4;
    if (inner_version == 4) begin
      if (offset + 20 > 128)
        return result;
      for (int j = 0; j < 4; j++)
        result.key[8*j +: 8] = window_byte(window, offset + 16 + j);
      result.inner_len = window_word(window, offset + 2);
    end
    else if (inner_version == 6) begin
      if (offset + 40 > 128)
        return result;
      result.v6 = 1;
      for (int j = 0; j < 8; j++) begin
        result.key[8*j +: 8] = window_byte(window, offset + 24 + j);
        result.src64[8*j +: 8] = window_byte(window, offset + 8 + j);
      end
      result.inner_len = window_word(window, offset + 4) + 16'd40;
    end
    else begin
      return result;
    end
    result.ok = 1;
    return result;
  endfunction

  // One table commit, kept so that a header can be judged against either version
  class commit_record;
    int             kind;
    int             level;
    int             index;
    logic [38:0]    old_entry;
    logic [38:0]    new_entry;
    logic [127:0]   old_prefix;
    logic [127:0]   new_prefix;
    logic [511:0]   old_data;
    logic [511:0]   new_data;
    template_attr_t old_attr;
    template_attr_t new_attr;
    bit             old_written;
    longint         t_start;
    longint         t_end;
    bit             seen_new;
  endclass

  class ulcl_reference;
    logic [38:0]    trie [8][2048];
    bit             trie_written [8][2048];
    logic [38:0]    context_entry [2048];
    logic [127:0]   prefix_word [2048];
    bit             context_written [2048];
    logic [511:0]   template_data [64];
    template_attr_t template_attr [64];
    bit             template_written [64];

    commit_record   history [$];
    commit_record   reverted [$];
    bit             read_unwritten;

    function new();
      for (int level = 0; level < 8; level++)
        for (int i = 0; i < 2048; i++)
          trie_written[level][i] = 0;
      for (int i = 0; i < 2048; i++)
        context_written[i] = 0;
      for (int i = 0; i < 64; i++)
        template_written[i] = 0;
    endfunction

    // Commit recording
    function commit_record commit_trie(int level, int index, logic [38:0] entry, longint now);
      commit_record record = new();
      record.kind = KIND_TRIE;
      record.level = level;
      record.index = index;
      record.old_entry = trie[level][index];
      record.old_written = trie_written[level][index];
      record.new_entry = entry;
      record.t_start = now;
      record.t_end = -1;
      trie[level][index] = entry;
      trie_written[level][index] = 1;
      history.push_back(record);
      return record;
    endfunction

    function commit_record commit_context(int index, logic [38:0] entry, logic [127:0] prefix, longint now);
      commit_record record = new();
      record.kind = KIND_CONTEXT;
      record.level = 0;
      record.index = index;
      record.old_entry = context_entry[index];
      record.old_prefix = prefix_word[index];
      record.old_written = context_written[index];
      record.new_entry = entry;
      record.new_prefix = prefix;
      record.t_start = now;
      record.t_end = -1;
      context_entry[index] = entry;
      prefix_word[index] = prefix;
      context_written[index] = 1;
      history.push_back(record);
      return record;
    endfunction

    function commit_record commit_template(int index, logic [511:0] data, template_attr_t attr, longint now);
      commit_record record = new();
      record.kind = KIND_TEMPLATE;
      record.level = 0;
      record.index = index;
      record.old_data = template_data[index];
      record.old_attr = template_attr[index];
      record.old_written = template_written[index];
      record.new_data = data;
      record.new_attr = attr;
      record.t_start = now;
      record.t_end = -1;
      template_data[index] = data;
      template_attr[index] = attr;
      template_written[index] = 1;
      history.push_back(record);
      return record;
    endfunction

    // Drop records that no header can still depend on
    function void prune(longint now);
      while (history.size() > 0 && history[0].t_end >= 0 && history[0].t_end + 4000 < now)
        void'(history.pop_front());
    endfunction

    function bit is_reverted(commit_record record);
      foreach (reverted[i])
        if (reverted[i] == record)
          return 1;
      return 0;
    endfunction

    // Table reads as one header sees them
    function logic [38:0] read_trie(int level, int index);
      logic [38:0] value = trie[level][index];
      bit written = trie_written[level][index];
      for (int i = history.size() - 1; i >= 0; i--) begin
        if (history[i].kind == KIND_TRIE && history[i].level == level && history[i].index == index) begin
          if (!is_reverted(history[i]))
            break;
          value = history[i].old_entry;
          written = history[i].old_written;
        end
      end
      if (!written)
        read_unwritten = 1;
      return value;
    endfunction

    function void read_context(int index, output logic [38:0] entry, output logic [127:0] prefix);
      bit written = context_written[index];
      entry = context_entry[index];
      prefix = prefix_word[index];
      for (int i = history.size() - 1; i >= 0; i--) begin
        if (history[i].kind == KIND_CONTEXT && history[i].index == index) begin
          if (!is_reverted(history[i]))
            break;
          entry = history[i].old_entry;
          prefix = history[i].old_prefix;
          written = history[i].old_written;
        end
      end
      if (!written)
        read_unwritten = 1;
    endfunction

    function void read_template(int index, output logic [511:0] data, output template_attr_t attr);
      bit written = template_written[index];
      data = template_data[index];
      attr = template_attr[index];
      for (int i = history.size() - 1; i >= 0; i--) begin
        if (history[i].kind == KIND_TEMPLATE && history[i].index == index) begin
          if (!is_reverted(history[i]))
            break;
          data = history[i].old_data;
          attr = history[i].old_attr;
          written = history[i].old_written;
        end
      end
      if (!written)
        read_unwritten = 1;
    endfunction

    // Whole header: lookup, decision, issue checks and rewrite
    function outcome_t predict(window_t window, logic [10:0] context_index, logic [23:0] meta);
      outcome_t result;
      parse_t parsed;
      int node;
      int levels;
      logic [38:0] entry;
      logic [127:0] prefix;
      logic [5:0] best;
      bit best_valid;
      bit lookup_parity;
      logic [5:0] source_branch;
      logic [5:0] branch;
      logic [511:0] data;
      template_attr_t attr;
      int length;
      int delta;
      int source;
      logic [7:0] out_bytes [128];
      logic [15:0] total;
      logic [15:0] checksum;

      read_unwritten = 0;
      result.drop = DROP_NONE;
      result.beat0 = '0;
      result.beat1 = '0;
      result.meta = meta;
      result.branch = '0;
      result.delta = '0;
      result.status_must = '0;
      result.status_may = '0;

      parsed = parse(window);
      if (!parsed.ok) begin
        result.drop = DROP_PARSE;
        result.status_may[STATUS_TEMPLATE] = 1;
        result.unwritten = 0;
        return result;
      end

      // Destination trie, longest match
      node = parsed.v6 ? 1 : 0;
      levels = parsed.v6 ? 8 : 4;
      best = '0;
      best_valid = 0;
      lookup_parity = 0;
      for (int level = 0; level < levels; level++) begin
        entry = read_trie(level, {node[2:0], parsed.key[8*level +: 8]});
        if (^entry) begin
          lookup_parity = 1;
          result.status_must[level] = 1;
          break;
        end
        if (entry[10]) begin
          best = entry[9:4];
          best_valid = 1;
        end
        if (entry[3] && level + 1 < levels)
          node = entry[2:0];
        else
          break;
      end

      // Context and source prefix
      read_context(context_index, entry, prefix);
      if (^entry) begin
        lookup_parity = 1;
        result.status_must[STATUS_CONTEXT] = 1;
      end
      source_branch = entry[11:6];
      if (entry[12] && parsed.v6) begin
        if (prefix_parity(prefix) != entry[20:13]) begin
          lookup_parity = 1;
          result.status_must[STATUS_PREFIX] = 1;
        end
        if (prefix[63:0] == parsed.src64)
          source_branch = entry[5:0];
      end

      if (lookup_parity) begin
        result.drop = DROP_PARITY;
        result.status_may[STATUS_TEMPLATE] = 1;
        result.unwritten = read_unwritten;
        return result;
      end
      branch = best_valid ? best : source_branch;
      result.branch = branch;

      // Issue checks from the template copy
      read_template(branch, data, attr);
      length = attr.len;
      delta = length - parsed.l_old;
      result.delta = delta[7:0];
      if (template_parity(data) != attr.parity) begin
        if (attr.valid && delta >= -SHIFT_REACH && delta <= MAX_GROWTH)
          result.status_must[STATUS_TEMPLATE] = 1;
        else
          result.status_may[STATUS_TEMPLATE] = 1;
      end
      if (!attr.valid)
        result.drop = DROP_TEMPLATE;
      else if (delta < -SHIFT_REACH || delta > MAX_GROWTH)
        result.drop = DROP_REACH;
      else if (template_parity(data) != attr.parity)
        result.drop = DROP_PARITY;
      result.unwritten = read_unwritten;
      if (result.drop != DROP_NONE)
        return result;

      // Template bytes, then the shifted window
      for (int i = 0; i < 128; i++) begin
        if (i < length) begin
          out_bytes[i] = data[8*i +: 8];
        end
        else begin
          source = i - delta;
          out_bytes[i] = (source < 128) ? window_byte(window, source) : 8'h00;
        end
      end

      // Length and checksum fields
      total = 16'(length) + parsed.inner_len;
      if (!attr.v6) begin
        checksum = ~fold({16'h0, attr.csum} + {16'h0, total});
        put_field(out_bytes, 2, total, length);
        put_field(out_bytes, 10, checksum, length);
        put_field(out_bytes, 24, total - 16'd20, length);
        put_field(out_bytes, 30, total - 16'd36, length);
      end
      else begin
        put_field(out_bytes, 4, total - 16'd40, length);
        put_field(out_bytes, 44, total - 16'd40, length);
        put_field(out_bytes, 50, total - 16'd56, length);
      end

      for (int i = 0; i < 64; i++) begin
        result.beat0[8*i +: 8] = out_bytes[i];
        result.beat1[8*i +: 8] = out_bytes[64 + i];
      end
      return result;
    endfunction

    // Fields lie inside the template part only
    function void put_field(ref logic [7:0] out_bytes [128], input int offset, input logic [15:0] value, input int length);
      if (offset + 1 < length) begin
        out_bytes[offset] = value[15:8];
        out_bytes[offset + 1] = value[7:0];
      end
    endfunction
  endclass

endpackage
