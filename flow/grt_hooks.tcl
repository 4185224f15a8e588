# Global route capacity

# Derate the signal layers by 15% instead of the platform's 25%. At 25% the
# overflow after 25 passes was still 306 tracks, each pass took over two
# minutes, and M6 alone over the block did not help (runs grt-2 and grt-3).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15

# Give back M6 over the hold and template block, where no pin needs access room.
# The inner columns' wires cross the western macros on M6, the only horizontal
# layer above their obstruction, and at the stock derating global routing kept
# 306 tracks of overflow there after 25 passes (run grt-2).
set block [ord::get_db_block]
set x0 1e9
set y0 1e9
set x1 0
set y1 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
    set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]])}]
    set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
    set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]])}]
  }
}
if {$x1 == 0} {
  error "ULCL global route: no hold or template macro found"
}
set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer M6 -adjustment 0.05
puts "ULCL global route: M6 adjustment 0.05 over [format {%.1f %.1f %.1f %.1f} $x0 $y0 $x1 $y1]"

# Take the tree's double-spacing rule off the clock nets. With overflow left
# after the last pass, the router drops that rule from one clock net at a time
# and starts all its passes again, and clknet_0_egress_clk, which crosses the
# hold block, was the first it dropped (runs grt-2 and route-1).
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "ULCL global route: non-default rule taken off $ndr_nets nets"

source $::env(ULCL_FLOW_DIR)/route_congestion.tcl
