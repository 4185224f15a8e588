# Clock tree preparation

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Move each macro's clock gate beside the macro's clock pin
set block [ord::get_db_block]
set step [ord::microns_to_dbu 4.0]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL"} { error "ULCL clock tree: macro [$inst getName] has no clk pin" }
  set net [$pin getNet]
  set gate NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { set gate [$iterm getInst] }
  }
  if {$gate eq "NULL"} { error "ULCL clock tree: no clock gate drives [$inst getName]/clk" }
  lassign [$pin getAvgXY] found x y
  set box [$inst getBBox]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set x [expr {[$box xMin] - $step - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $step}]
  }
  $gate setLocation $x $y
  incr moved
}
puts "ULCL clock tree: $moved macro clock gates moved beside their clock pins"

# Hide the generated clocks from the tree builder, so that the divider's gate is
# balanced as one more gate of core_clk. The post-tree script reads the SDC again.
foreach name {ctl_clk ctl_clk_out} {
  delete_generated_clock [get_clocks $name]
}
