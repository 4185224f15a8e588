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
set listed [dict create]
set kind ""
foreach line [split $report \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
    dict set listed $kind {}
  } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
    dict lappend listed $kind $pin
  } elseif {[string trim $line] ne ""} {
    stop "unparsed annotation report line '$line'"
  }
}
foreach kind {unannotated {partially unannotated}} {
  if {![dict exists $counts $kind]} {
    stop "no count of $kind drivers in the annotation report"
  }
  if {[llength [dict get $listed $kind]] != [dict get $counts $kind]} {
    stop "the report counts [dict get $counts $kind] $kind drivers and lists [llength [dict get $listed $kind]]"
  }
}

# Pass over drivers that reach no load, since no wire is routed there
proc load_count {name} {
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
  } else {
    set net [[get_pins $name] net]
  }
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  set loads 0
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    if {[[$iterator next] is_load]} {
      incr loads
    }
  }
  $iterator finish
  return $loads
}
set missing 0
set unloaded 0
foreach pin [dict get $listed unannotated] {
  if {[load_count $pin] == 0} {
    incr unloaded
    puts "views_check: spef $corner driver $pin reaches no load, so it has no parasitics"
  } else {
    incr missing
    if {$missing <= 10} {
      lappend failures "driver $pin not annotated"
    }
  }
}
if {$missing > 0} {
  lappend failures "$missing unannotated drivers"
}
set partial [dict get $counts {partially unannotated}]
foreach pin [lrange [dict get $listed {partially unannotated}] 0 9] {
  lappend failures "driver $pin partially annotated"
}
if {$partial > 0} {
  lappend failures "$partial partially unannotated drivers"
}
puts "views_check: spef $corner $missing unannotated drivers with loads, $unloaded without, $partial partially unannotated"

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
