# Pin order by edge

# Expand a bus into its bits, lowest first
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Expand a bus slice into its bits, lowest first
proc bit_range {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# West edge, south to north: data bytes 0 to 31, then the handshake, context
# and metadata at the middle of the edge, then data bytes 32 to 63. The
# handshake sits at the middle because hdr_in_valid and hdr_in_last arrive
# 400 ps into the cycle and steer the beat registers on both halves.
set west_pins [concat [bit_range hdr_in_data 0 255] [bits hdr_in_ctx 11] [bit_range hdr_in_meta 0 11] \
  hdr_in_valid hdr_in_last hdr_in_ready \
  [bit_range hdr_in_meta 12 23] [bit_range hdr_in_data 256 511]]

# East edge, south to north, in the same arrangement: hdr_out_ready steers
# the output register on both halves.
set east_pins [concat [bit_range hdr_out_data 0 255] [bits hdr_out_branch 6] [bits hdr_out_delta 8] \
  [bit_range hdr_out_meta 0 11] hdr_out_valid hdr_out_last hdr_out_ready \
  [bit_range hdr_out_meta 12 23] [bit_range hdr_out_data 256 511]]

# South window, west to east: scan inputs, resets, clock, control outputs, AXI4-Lite, scan outputs
set south_pins [concat [bits scan_in 16] scan_en core_rst_n ctl_rst_n core_clk ctl_clk_out ctl_rst_out_n ctl_irq \
  s_axi_awvalid s_axi_awready [bits s_axi_awaddr 12] \
  s_axi_wvalid s_axi_wready [bits s_axi_wdata 32] [bits s_axi_wstrb 4] \
  s_axi_bvalid s_axi_bready [bits s_axi_bresp 2] \
  s_axi_arvalid s_axi_arready [bits s_axi_araddr 12] \
  s_axi_rvalid s_axi_rready [bits s_axi_rdata 32] [bits s_axi_rresp 2] \
  [bits scan_out 16]]
