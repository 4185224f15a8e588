# ULCL functional constraints, scan enable free
# Units are ps and fF.

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]

# ctl_clk
# Generated on the divider's clock gate output, which passes every second core_clk pulse.
# The clock tree clones the gate once for each region of its flip-flops.
set divider_gate [get_pins {u_clock_div.u_gate.u_icg*/GCLK}]
if {[llength $divider_gate] < 1} {
  error "no divider clock gate found"
}
create_generated_clock -name ctl_clk -source [get_ports core_clk] -edges {1 2 5} $divider_gate

# ctl_clk_out
# Forwarded through a second gate with the same enable, so it is generated from core_clk at the port.
create_generated_clock -name ctl_clk_out -source [get_ports core_clk] -edges {1 2 5} [get_ports ctl_clk_out]

# Uncertainty and tree state
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctl_outside [at_mean_arrival ctl_clk]

# Header in, west
set hdr_in_inputs [get_ports {hdr_in_valid hdr_in_data[*] hdr_in_last hdr_in_ctx[*] hdr_in_meta[*]}]
set_input_delay {*}$core_outside -max 400 $hdr_in_inputs
set_input_delay {*}$core_outside -min 0 $hdr_in_inputs
set_output_delay {*}$core_outside -max 400 [get_ports hdr_in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports hdr_in_ready]

# Header out, east
set hdr_out_outputs [get_ports {hdr_out_valid hdr_out_data[*] hdr_out_last hdr_out_meta[*] hdr_out_branch[*] hdr_out_delta[*]}]
set_output_delay {*}$core_outside -max 500 $hdr_out_outputs
set_output_delay {*}$core_outside -min 0 $hdr_out_outputs
set_input_delay {*}$core_outside -max 500 [get_ports hdr_out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports hdr_out_ready]

# AXI4-Lite, south, against ctl_clk_out at its pin
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay -clock ctl_clk_out -max 1000 $axi_inputs
set_input_delay -clock ctl_clk_out -min 0 $axi_inputs
set_output_delay -clock ctl_clk_out -max 1000 $axi_outputs
set_output_delay -clock ctl_clk_out -min 0 $axi_outputs

# Control reset into the AXI handshakes and the master's reset
# The core_clk register u_reset_ctrl ctl_rst forces these outputs low because
# ctl_clk, which clocks their own registers, stops during a core reset. It
# rises on any core_clk edge when both the slave and the master enter reset,
# so no transfer depends on when the outputs fall, and it falls only on a
# ctl_clk edge at which those ctl_clk registers load 0, so the outputs rise
# from ctl_clk. It is the only core_clk launch point that reaches these six
# ports. The exception names the clock rather than the register, because the
# scan swap rebuilds every flop after this file is read. Only the setup check
# is left out; the hold check stays.
set_false_path -setup -from [get_clocks core_clk] \
  -to [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid ctl_rst_out_n}]

# Resets, scan and interrupt, south
set south_inputs [get_ports {core_rst_n ctl_rst_n scan_en scan_in[*]}]
set south_outputs [get_ports {scan_out[*] ctl_irq}]
set_input_delay {*}$core_outside -max 400 $south_inputs
set_input_delay {*}$core_outside -min 0 $south_inputs
set_output_delay {*}$core_outside -max 400 $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs
set_output_delay {*}$ctl_outside -max 400 [get_ports ctl_rst_out_n]
set_output_delay {*}$ctl_outside -min 0 [get_ports ctl_rst_out_n]
