# Mode constraints read-back on the netlist

set mode [expr {[info exists ::env(VIEWS_CHECK_MODE)] ? $::env(VIEWS_CHECK_MODE) : "-"}]

proc stop {reason} {
  puts "views_check: sdc $::mode FAIL, cannot run: $reason"
  exit 1
}

foreach name {VIEWS_CHECK_NETLIST VIEWS_CHECK_SDC VIEWS_CHECK_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set expected_clocks [dict create func {core_clk ctl_clk ctl_clk_out} shift {core_clk ctl_clk_out}]
if {![dict exists $expected_clocks $mode]} {
  stop "mode $mode is not func or shift"
}
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/scripts/views_liberty.tcl
source $root/scripts/views_check_common.tcl

# Link the netlist that the constraints go with
puts "views_check: sdc $mode linking $::env(VIEWS_CHECK_NETLIST)"
if {[catch {views_link_netlist $::env(VIEWS_CHECK_NETLIST) SS} complaints]} {
  stop $complaints
}
if {[llength $complaints] > 0} {
  stop "netlist not linked: [lindex $complaints 0]"
}

# Read the constraints, counting every complaint
set sdc_file $::env(VIEWS_CHECK_SDC)
if {![file readable $sdc_file]} {
  stop "$sdc_file not readable"
}
puts "views_check: sdc $mode reading $sdc_file"
sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} message]
set output [sta::redirect_string_end]
set failures {}
foreach line [split $output \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend failures "reader: $line"
  }
}
if {$status} {
  lappend failures "constraints not read ($message)"
}

# Compare the clocks
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_property $clock name]
}
foreach clock [dict get $expected_clocks $mode] {
  if {$clock ni $clocks} {
    lappend failures "clock $clock missing"
  }
}
foreach clock $clocks {
  if {$clock ni [dict get $expected_clocks $mode]} {
    lappend failures "clock $clock not expected in $mode mode"
  }
}
puts "views_check: sdc $mode clocks [join [lsort $clocks] {, }]"

# Verdict
if {[llength $failures] == 0} {
  puts "views_check: sdc $mode PASS"
  exit 0
}
foreach failure [lrange $failures 0 29] {
  puts "views_check: sdc $mode: $failure"
}
puts "views_check: sdc $mode FAIL, [llength $failures] findings"
exit 1
