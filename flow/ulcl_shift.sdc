# ULCL scan shift mode
# Units are ps and fF.

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]

# ctl_clk_out
# In the shift scan_en opens every clock gate, the divider's too, so the
# forwarded clock is core_clk itself. scan_en has no case analysis here, so
# that its paths into the scan flops and the clock gates are timed against
# its 400 ps budget, and the gates pass the clock whatever their enables.
create_generated_clock -name ctl_clk_out -source [get_ports core_clk] -divide_by 1 [get_ports ctl_clk_out]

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

# Every port at 400 ps against core_clk
set shift_inputs [all_inputs -no_clocks]
set shift_outputs {}
foreach port [all_outputs] {
  if {[get_property $port name] ne "ctl_clk_out"} {
    lappend shift_outputs $port
  }
}
set_input_delay {*}$core_outside -max 400 $shift_inputs
set_input_delay {*}$core_outside -min 0 $shift_inputs
set_output_delay {*}$core_outside -max 400 $shift_outputs
set_output_delay {*}$core_outside -min 0 $shift_outputs
