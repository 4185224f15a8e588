# Netlist read-back against the Liberty

proc stop {reason} {
  puts "views_check: netlist FAIL, cannot run: $reason"
  exit 1
}

foreach name {VIEWS_CHECK_NETLIST VIEWS_CHECK_RTL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/scripts/views_liberty.tcl
source $root/scripts/views_check_common.tcl
if {[catch {views_rtl_ports $::env(VIEWS_CHECK_RTL)} rtl_ports]} {
  stop $rtl_ports
}

# Link with the cell and SRAM Liberty
puts "views_check: netlist linking $::env(VIEWS_CHECK_NETLIST)"
if {[catch {views_link_netlist $::env(VIEWS_CHECK_NETLIST) SS} failures]} {
  stop $failures
}
set failures [lrange $failures 0 29]

if {[catch {get_cells -quiet *} instances]} {
  lappend failures "no design to inspect ($instances)"
} else {
  # Count the cells and any without a Liberty cell
  set cells 0
  set unresolved 0
  foreach inst $instances {
    incr cells
    if {[$inst liberty_cell] eq "NULL"} {
      incr unresolved
      if {$unresolved <= 10} {
        lappend failures "cell [get_full_name $inst] of [get_property $inst ref_name] has no Liberty cell"
      }
    }
  }
  puts "views_check: netlist $cells cells, $unresolved without a Liberty cell"

  # Compare the ports with the RTL top
  set netlist_ports [dict create]
  foreach port [get_ports *] {
    dict set netlist_ports [get_full_name $port] [get_property $port direction]
  }
  foreach port $rtl_ports {
    lassign $port name direction
    if {![dict exists $netlist_ports $name]} {
      lappend failures "port $name missing"
    } elseif {[dict get $netlist_ports $name] ne $direction} {
      lappend failures "port $name is [dict get $netlist_ports $name], RTL $direction"
    }
    dict unset netlist_ports $name
  }
  foreach name [dict keys $netlist_ports] {
    lappend failures "port $name not in the RTL"
  }
  puts "views_check: netlist [llength $rtl_ports] RTL port bits compared"
}

# Verdict
if {[llength $failures] == 0} {
  puts "views_check: netlist PASS"
  exit 0
}
foreach failure $failures {
  puts "views_check: netlist: $failure"
}
puts "views_check: netlist FAIL, [llength $failures] findings"
exit 1
