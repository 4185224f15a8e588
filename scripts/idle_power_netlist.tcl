# Netlist for the idle power runs

foreach name {IDLE_POWER_ODB IDLE_POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "idle_power: FAIL, $name is not set"
    exit 1
  }
}
read_db $::env(IDLE_POWER_ODB)
set block [ord::get_db_block]

# Apply the bad input, if any
if {[info exists ::env(IDLE_POWER_CASE)] && $::env(IDLE_POWER_CASE) ne ""} {
  puts "idle_power: applying $::env(IDLE_POWER_CASE)"
  source $::env(IDLE_POWER_CASE)
}

# Leave out taps and fill, which have no signal pins and no model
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
puts "idle_power: $physical cells without signal pins left out"
puts "idle_power: [llength [$block getInsts]] cells in the netlist"

# Write the netlist
write_verilog [file join $::env(IDLE_POWER_OUT) ulcl_final.v]
puts "idle_power: wrote [file join $::env(IDLE_POWER_OUT) ulcl_final.v]"
