# Power of one activity window at the typical corner

foreach name {IDLE_POWER_ODB IDLE_POWER_LIBS IDLE_POWER_VCD IDLE_POWER_SCOPE IDLE_POWER_RUN IDLE_POWER_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "idle_power: FAIL, $name is not set"
    exit 1
  }
}
set run $::env(IDLE_POWER_RUN)

# Read the typical libraries and the database
foreach liberty $::env(IDLE_POWER_LIBS) {
  read_liberty $liberty
}
read_db $::env(IDLE_POWER_ODB)

# Read the functional constraints with the clock tree in place
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. flow ulcl_func.sdc]

# Load the parasitics
if {[info exists ::env(IDLE_POWER_SPEF)] && $::env(IDLE_POWER_SPEF) ne ""} {
  puts "idle_power: $run parasitics from $::env(IDLE_POWER_SPEF)"
  read_spef $::env(IDLE_POWER_SPEF)
} else {
  puts "idle_power: $run parasitics estimated from placement"
  source $::env(IDLE_POWER_RC)
  estimate_parasitics -placement
}

# Read the activity of the window
read_vcd -scope $::env(IDLE_POWER_SCOPE) $::env(IDLE_POWER_VCD)

# Count the driver pins that took their activity from the simulation. Load pins
# follow their driver, so only cell outputs and input ports are counted.
set report $::env(IDLE_POWER_REPORT)
report_activity_annotation -report_annotated > $report.annotation
set channel [open $report.annotation]
set annotated [dict create]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*vcd\s+(\S+)\s*$} $line -> name]} {
    dict set annotated $name 1
  }
}
close $channel
set drivers 0
set covered 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[get_nets -quiet -of_objects $pin] eq ""} {
    continue
  }
  incr drivers
  if {[dict exists $annotated [get_full_name $pin]]} {
    incr covered
  }
}
foreach port [all_inputs] {
  incr drivers
  if {[dict exists $annotated [get_full_name $port]]} {
    incr covered
  }
}
puts "idle_power: $run annotation $covered $drivers"

# Report the power
report_power -digits 4 > $report.power
set channel [open $report.power]
set power [read $channel]
close $channel
puts -nonewline $power
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power -> total]} {
  puts "idle_power: FAIL, no total in the $run power report"
  exit 1
}
if {![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power -> macro]} {
  puts "idle_power: FAIL, no Macro group in the $run power report"
  exit 1
}
puts "idle_power: $run total_w $total"
puts "idle_power: $run macro_w $macro"
