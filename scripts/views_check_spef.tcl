# Extraction read-back on the netlist

set corner [expr {[info exists ::env(VIEWS_CHECK_CORNER)] ? $::env(VIEWS_CHECK_CORNER) : "-"}]

proc stop {reason} {
  puts "views_check: spef $::corner FAIL, cannot run: $reason"
  exit 1
}

foreach name {VIEWS_CHECK_NETLIST VIEWS_CHECK_SPEF VIEWS_CHECK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/scripts/views_liberty.tcl
source $root/scripts/views_check_common.tcl

# Link the netlist at this corner
puts "views_check: spef $corner linking $::env(VIEWS_CHECK_NETLIST)"
if {[catch {views_link_netlist $::env(VIEWS_CHECK_NETLIST) $corner} complaints]} {
  stop $complaints
}
if {[llength $complaints] > 0} {
  stop "netlist not linked: [lindex $complaints 0]"
}

# Annotate the extraction, counting every complaint
set spef_file $::env(VIEWS_CHECK_SPEF)
if {![file readable $spef_file]} {
  stop "$spef_file not readable"
}
puts "views_check: spef $corner reading $spef_file"
set start [clock seconds]
sta::redirect_string_begin
set status [catch {read_spef $spef_file} message]
set output [sta::redirect_string_end]
set failures {}
foreach line [split $output \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend failures "reader: $line"
  }
}
if {$status} {
  lappend failures "extraction not read ($message)"
}
puts "views_check: spef $corner read in [expr {[clock seconds] - $start}] s"

# Count the drivers left without parasitics
sta::redirect_string_begin
set status [catch {report_parasitic_annotation -report_unannotated} message]
set report [sta::redirect_string_end]
if {$status} {
  stop "annotation not reported ($message)"
}
set counts [dict create]
set listed 0
foreach line [split $report \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
  } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
    incr listed
    if {$listed <= 10} {
      lappend failures "driver $pin not annotated"
    }
  } elseif {[string trim $line] ne ""} {
    stop "unparsed annotation report line '$line'"
  }
}
foreach kind {unannotated {partially unannotated}} {
  if {![dict exists $counts $kind]} {
    stop "no count of $kind drivers in the annotation report"
  }
  if {[dict get $counts $kind] > 0} {
    lappend failures "[dict get $counts $kind] $kind drivers"
  }
}
puts "views_check: spef $corner [dict get $counts unannotated] unannotated and [dict get $counts {partially unannotated}] partially unannotated drivers"

# Verdict
if {[llength $failures] == 0} {
  puts "views_check: spef $corner PASS"
  exit 0
}
foreach failure [lrange $failures 0 29] {
  puts "views_check: spef $corner: $failure"
}
puts "views_check: spef $corner FAIL, [llength $failures] findings"
exit 1
