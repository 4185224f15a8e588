// Control registers
module ctl_regs (
  input  logic         ctl_clk,
  input  logic         ctl_rst,
  input  logic         axi_enable,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  // Registers are whole words, and the attribute copy has a spare top bit
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         cmd_req,
  output logic         cmd_write,
  output logic [1:0]   select_kind,
  output logic [2:0]   select_level,
  output logic [10:0]  select_index,
  output logic [6:0]   attr_len,
  output logic         attr_v6,
  output logic         attr_valid,
  output logic [3:0]   parity_inject,
  output logic [511:0] staged_word,
  input  logic         cmd_ack,
  input  logic         table_busy,
  input  logic         read_valid,
  input  logic [511:0] read_word,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [33:0]  read_attr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0]  status_clear,
  output logic [10:0]  irq_enable,
  input  logic [10:0]  parity_status,
  input  logic [31:0]  headers_in,
  input  logic [31:0]  headers_out,
  input  logic [31:0]  drop_framing,
  input  logic [31:0]  drop_parse,
  input  logic [31:0]  drop_parity,
  input  logic [31:0]  drop_reach,
  input  logic [31:0]  drop_template
);

  localparam logic [31:0] ID_VALUE = 32'h554C_0100;

  logic        aw_empty;
  logic        w_empty;
  logic        b_pending;
  logic        ar_empty;
  logic        read_pending;
  logic        r_pending;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [9:0]  read_address;
  logic        execute;
  logic [31:0] strb_mask;
  logic        busy;
  logic [31:0] read_value;
  logic [31:0] select_value;
  logic [31:0] attr_value;

  // Drive the handshake outputs from registers, held low during a control reset
  assign s_axi_awready = aw_empty & axi_enable;
  assign s_axi_wready  = w_empty & axi_enable;
  assign s_axi_bvalid  = b_pending & axi_enable;
  assign s_axi_arready = ar_empty & axi_enable;
  assign s_axi_rvalid  = r_pending & axi_enable;
  assign s_axi_bresp   = 2'b00;
  assign s_axi_rresp   = 2'b00;

  // Execute a write once address and data are both held and the last response has gone
  assign execute = ~aw_empty & ~w_empty & ~b_pending;

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      aw_empty  <= 1'b1;
      w_empty   <= 1'b1;
      b_pending <= 1'b0;
    end
    else begin
      if (s_axi_awvalid && s_axi_awready)
        aw_empty <= 1'b0;
      else if (execute)
        aw_empty <= 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        w_empty <= 1'b0;
      else if (execute)
        w_empty <= 1'b1;
      if (execute)
        b_pending <= 1'b1;
      else if (s_axi_bready && s_axi_bvalid)
        b_pending <= 1'b0;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (s_axi_awvalid && s_axi_awready)
      write_address <= s_axi_awaddr[11:2];
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata;
      write_strb <= s_axi_wstrb;
    end
  end

  assign strb_mask = {{8{write_strb[3]}}, {8{write_strb[2]}}, {8{write_strb[1]}}, {8{write_strb[0]}}};

  // Update the read-write registers
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      irq_enable    <= 11'd0;
      parity_inject <= 4'd0;
      select_kind   <= 2'd0;
      select_level  <= 3'd0;
      select_index  <= 11'd0;
      attr_len      <= 7'd0;
      attr_v6       <= 1'b0;
      attr_valid    <= 1'b0;
      staged_word   <= 512'd0;
    end
    else if (execute) begin
      case (write_address)
        10'h002: irq_enable    <= (irq_enable & ~strb_mask[10:0]) | (write_data[10:0] & strb_mask[10:0]);
        10'h003: parity_inject <= (parity_inject & ~strb_mask[3:0]) | (write_data[3:0] & strb_mask[3:0]);
        10'h004: begin
          select_index <= (select_index & ~strb_mask[10:0]) | (write_data[10:0] & strb_mask[10:0]);
          select_level <= (select_level & ~strb_mask[14:12]) | (write_data[14:12] & strb_mask[14:12]);
          select_kind  <= (select_kind & ~strb_mask[17:16]) | (write_data[17:16] & strb_mask[17:16]);
        end
        10'h006: begin
          attr_len   <= (attr_len & ~strb_mask[6:0]) | (write_data[6:0] & strb_mask[6:0]);
          attr_v6    <= (attr_v6 & ~strb_mask[8]) | (write_data[8] & strb_mask[8]);
          attr_valid <= (attr_valid & ~strb_mask[9]) | (write_data[9] & strb_mask[9]);
        end
        default: begin
        end
      endcase
      for (int i = 0; i < 16; i++) begin
        if (write_address == 10'h010 + 10'(i))
          staged_word[32*i +: 32] <= (staged_word[32*i +: 32] & ~strb_mask) | (write_data & strb_mask);
      end
    end
  end

  // Pass parity status clears for one ctl_clk cycle
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst)
      status_clear <= 11'd0;
    else if (execute && write_address == 10'h001)
      status_clear <= write_data[10:0] & strb_mask[10:0];
    else
      status_clear <= 11'd0;
  end

  // Raise a table request, ignored while one is busy, and drop it on the acknowledge
  assign busy = cmd_req | table_busy;

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst)
      cmd_req <= 1'b0;
    else if (cmd_ack)
      cmd_req <= 1'b0;
    else if (execute && write_address == 10'h005 && write_strb[0] && (write_data[0] || write_data[1]) && !busy)
      cmd_req <= 1'b1;
  end

  always_ff @(posedge ctl_clk) begin
    if (execute && write_address == 10'h005 && write_strb[0] && !busy)
      cmd_write <= write_data[0];
  end

  // Take one read address at a time
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      ar_empty     <= 1'b1;
      read_pending <= 1'b0;
      r_pending    <= 1'b0;
    end
    else begin
      if (s_axi_arvalid && s_axi_arready)
        ar_empty <= 1'b0;
      else if (s_axi_rvalid && s_axi_rready)
        ar_empty <= 1'b1;
      read_pending <= s_axi_arvalid & s_axi_arready;
      if (read_pending)
        r_pending <= 1'b1;
      else if (s_axi_rready && s_axi_rvalid)
        r_pending <= 1'b0;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (s_axi_arvalid && s_axi_arready)
      read_address <= s_axi_araddr[11:2];
  end

  // Select the read value
  assign select_value = {14'd0, select_kind, 1'b0, select_level, 1'b0, select_index};
  assign attr_value   = {22'd0, attr_valid, attr_v6, 1'b0, attr_len};

  always_comb begin
    read_value = 32'd0;
    case (read_address)
      10'h000: read_value = ID_VALUE;
      10'h001: read_value = {21'd0, parity_status};
      10'h002: read_value = {21'd0, irq_enable};
      10'h003: read_value = {28'd0, parity_inject};
      10'h004: read_value = select_value;
      10'h005: read_value = {busy, 31'd0};
      10'h006: read_value = attr_value;
      10'h008: read_value = headers_in;
      10'h009: read_value = headers_out;
      10'h00A: read_value = drop_framing;
      10'h00B: read_value = drop_parse;
      10'h00C: read_value = drop_parity;
      10'h00D: read_value = drop_reach;
      10'h00E: read_value = drop_template;
      10'h030: read_value = read_valid ? {8'd0, read_attr[32:25], 6'd0, read_attr[8:7], 1'b0, read_attr[6:0]} : 32'd0;
      10'h031: read_value = read_valid ? {16'd0, read_attr[24:9]} : 32'd0;
      default: begin
        if (read_address[9:4] == 6'h01)
          read_value = staged_word[32*read_address[3:0] +: 32];
        else if (read_address[9:4] == 6'h02 && read_valid)
          read_value = read_word[32*read_address[3:0] +: 32];
      end
    endcase
  end

  always_ff @(posedge ctl_clk) begin
    if (read_pending)
      s_axi_rdata <= read_value;
  end

endmodule
