# Timing model read-back

proc stop {reason} {
  puts "views_check: liberty $::corner FAIL, cannot run: $reason"
  exit 1
}

set corner [expr {[info exists ::env(VIEWS_CHECK_CORNER)] ? $::env(VIEWS_CHECK_CORNER) : "-"}]
foreach name {VIEWS_CHECK_LIB VIEWS_CHECK_RTL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/scripts/views_check_common.tcl
if {[catch {views_rtl_ports $::env(VIEWS_CHECK_RTL)} rtl_ports]} {
  stop $rtl_ports
}

# Read the model, counting the reader's complaints
set liberty_file $::env(VIEWS_CHECK_LIB)
if {![file readable $liberty_file]} {
  stop "$liberty_file not readable"
}
puts "views_check: liberty $corner reading $liberty_file"
sta::redirect_string_begin
set status [catch {read_liberty $liberty_file} message]
set complaints [sta::redirect_string_end]
if {$status} {
  stop "$liberty_file not read ($message)"
}
set failures {}
foreach line [split $complaints \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend failures "reader: $line"
  }
}
set cells [get_lib_cells -quiet */ulcl]
if {[llength $cells] != 1} {
  stop "expected one cell ulcl, found [llength $cells]"
}
set cell [lindex $cells 0]

# Compare the ports with the RTL top
set missing 0
foreach port $rtl_ports {
  lassign $port name direction
  set liberty_port [$cell find_liberty_port $name]
  if {$liberty_port eq "NULL"} {
    lappend failures "port $name missing"
    incr missing
  } elseif {[get_property $liberty_port direction] ne $direction} {
    lappend failures "port $name is [get_property $liberty_port direction], RTL $direction"
  }
}
puts "views_check: liberty $corner [llength $rtl_ports] RTL port bits, $missing missing"

# Index the arcs by their end, role and clock
set arcs [dict create]
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  set from_name [expr {$from eq "NULL" ? "" : [$from name]}]
  dict set arcs [[$arc_set to] name],[$arc_set role],$from_name 1
}
puts "views_check: liberty $corner [dict size $arcs] arcs"

# Check that each port of a group has each role against its clock
# No arc reaches these ports, so they are passed over. Bits 1 and 0 of the
# length change are tied low because it counts whole 4-byte words, the
# AXI4-Lite responses are always OKAY, and the registers are word aligned, so
# address bits 1 and 0 are not used.
set tied_ports {
  hdr_out_delta[1] hdr_out_delta[0]
  s_axi_bresp[1] s_axi_bresp[0] s_axi_rresp[1] s_axi_rresp[0]
  s_axi_awaddr[1] s_axi_awaddr[0] s_axi_araddr[1] s_axi_araddr[0]
}
proc expect_arcs {label pattern direction clock roles} {
  global arcs rtl_ports failures corner tied_ports
  set ports {}
  foreach port $rtl_ports {
    lassign $port name port_direction
    if {[string match $pattern $name] && $port_direction eq $direction && $name ni $tied_ports} {
      lappend ports $name
    }
  }
  if {[llength $ports] == 0} {
    lappend failures "no $direction matches $pattern in the RTL"
    return
  }
  set lacking {}
  foreach name $ports {
    foreach role $roles {
      if {![dict exists $arcs $name,$role,$clock]} {
        lappend lacking "$name has no $role arc from $clock"
      }
    }
  }
  set shown [lrange $lacking 0 9]
  if {[llength $lacking] > 10} {
    lappend shown "[expr {[llength $lacking] - 10}] more arcs of $label missing"
  }
  lappend failures {*}$shown
  puts "views_check: liberty $corner $label: [llength $ports] ports, [llength $lacking] arcs missing"
}

# Check the arcs of each interface
expect_arcs "header inputs" hdr_in_* input core_clk {setup hold}
expect_arcs "header ready in" hdr_out_ready input core_clk {setup hold}
expect_arcs "header outputs" hdr_out_* output core_clk {{Reg Clk to Q}}
expect_arcs "header ready out" hdr_in_ready output core_clk {{Reg Clk to Q}}

# Check the AXI4-Lite arcs against core_clk
# The model writer relates arcs only to clocks on block ports, so the models
# are written with ctl_clk and ctl_clk_out replaced by core_clk.
expect_arcs "AXI inputs" s_axi_* input core_clk {setup hold}
expect_arcs "AXI outputs" s_axi_* output core_clk {{Reg Clk to Q}}

# Check the forwarded clock
set forwarded 0
dict for {key value} $arcs {
  lassign [split $key ,] to role from
  if {$to eq "ctl_clk_out" && $from eq "core_clk"} {
    set forwarded 1
  }
}
if {!$forwarded} {
  lappend failures "ctl_clk_out has no arc from core_clk"
}

# Verdict
if {[llength $failures] == 0} {
  puts "views_check: liberty $corner PASS"
  exit 0
}
foreach failure $failures {
  puts "views_check: liberty $corner: $failure"
}
puts "views_check: liberty $corner FAIL, [llength $failures] findings"
exit 1
