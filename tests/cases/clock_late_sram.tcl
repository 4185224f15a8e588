# Late clock at one SRAM

# Insert twelve buffers at the context table's clock pin
set clock_pin [[[ord::get_db_block] findInst u_source_match.u_context.u_ram] findITerm clk]
set box [$clock_pin getBBox]
set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
for {set index 0} {$index < 12} {incr index} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins u_source_match.u_context.u_ram/clk] \
    -location [list $x $y] -buffer_name clock_case_delay_$index
}
puts "clock case: twelve buffers ahead of u_source_match.u_context.u_ram/clk at ($x, $y) um"
