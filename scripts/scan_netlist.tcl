# Netlist of the stitched design for the shift simulation

foreach name {SCAN_ODB SCAN_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "scan_netlist: FAIL, $name is not set"
    exit 1
  }
}
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Apply the bad input, if any
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
  puts "scan_netlist: applying $::env(SCAN_CASE)"
  source $::env(SCAN_CASE)
}

# Write the stitched lengths and the flop count
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set channel [open [file join $::env(SCAN_OUT) chains.txt] w]
puts $channel "flops 16 $flops"
for {set chain 0} {$chain < 16} {incr chain} {
  set property [odb::dbIntProperty_find $block "ulcl_scan_chain_$chain"]
  if {$property eq "NULL"} {
    puts "scan_netlist: FAIL, chain $chain has no stitched length, so the database is not stitched"
    exit 1
  }
  puts $channel "chain $chain [$property getValue]"
}
close $channel
puts "scan_netlist: $flops scan flops"

# Leave out cells without signal pins (taps and fill), which have no model
set physical 0
foreach inst [$block getInsts] {
  set signal 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    odb::dbInst_destroy $inst
    incr physical
  }
}
puts "scan_netlist: $physical cells without signal pins left out"

# Write the netlist
write_verilog [file join $::env(SCAN_OUT) ulcl_scan.v]
puts "scan_netlist: wrote [file join $::env(SCAN_OUT) ulcl_scan.v]"
