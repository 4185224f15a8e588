# Compare the clock nets' wires of two databases, net by net
#
#   openroad -no_init -exit scripts/clock_wires_compare.tcl
#
# CLOCK_WIRES_BEFORE  database before (the routed base, 6_final.odb)
# CLOCK_WIRES_AFTER   database after (an ECO or fix route, 6_1_fill.odb or
#                     the variant's 6_final.odb)
# CLOCK_WIRES_OUT     report file
#
# Every clock net with wires in the first database is decoded in both
# (ulcl_wire_ops of flow/clock_wires.tcl) and compared operation by operation,
# layers, rules, vias and pins by name, junction ids and wire types left out.
# The report lists each net that differs or lost its wire, the wide nets
# (those with a non-default rule) first. Exits with 1 if a wide net differs.
set here [file dirname [file normalize [info script]]]
source [file join $here .. flow clock_wires.tcl]

foreach name {CLOCK_WIRES_BEFORE CLOCK_WIRES_AFTER CLOCK_WIRES_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_wires_compare: FAIL, $name is not set"
    exit 1
  }
}

proc rule_name {rule} {
  if {$rule eq ""} {
    return {}
  }
  return "[[$rule getLayer] getName]/[$rule getWidth]/[$rule getSpacing]"
}

# The operations with every object by name and the junctions by order
proc named_shape {ops} {
  set shape {}
  set ids {}
  set n 0
  foreach op $ops {
    switch -- [lindex $op 0] {
      path {
        lappend shape [list path [[lindex $op 1] getName] [rule_name [lindex $op 3]]]
      }
      junction {
        lappend shape [list junction [dict get $ids [lindex $op 1]] [rule_name [lindex $op 3]]]
      }
      short - vwire {
        lappend shape [list [lindex $op 0] [dict get $ids [lindex $op 1]] [[lindex $op 2] getName] [rule_name [lindex $op 4]]]
      }
      point - point_ext {
        dict set ids [lindex $op 1] [incr n]
        lappend shape [list [lindex $op 0] {*}[lrange $op 2 end]]
      }
      via - tech_via {
        dict set ids [lindex $op 1] [incr n]
        lappend shape [list [lindex $op 0] [[lindex $op 2] getName]]
      }
      iterm - bterm {
        lappend shape [list [lindex $op 0] [[lindex $op 1] getName]]
      }
      default {
        lappend shape $op
      }
    }
  }
  return $shape
}

set before [odb::dbDatabase_create]
odb::read_db $before $::env(CLOCK_WIRES_BEFORE)
set old [[$before getChip] getBlock]
array set shape {}
array set wide {}
foreach net [$old getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set shape([$net getName]) [named_shape [ulcl_wire_ops [$net getWire]]]
    set wide([$net getName]) [expr {[$net getNonDefaultRule] ne "NULL"}]
  }
}
if {[array size shape] == 0} {
  puts "clock_wires_compare: FAIL, no clock net with wires in $::env(CLOCK_WIRES_BEFORE)"
  exit 1
}

set after [odb::dbDatabase_create]
odb::read_db $after $::env(CLOCK_WIRES_AFTER)
set new [[$after getChip] getBlock]
set same 0
set wide_differ {}
set differ {}
foreach name [lsort [array names shape]] {
  set net [$new findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    set note "$name: no wire"
  } elseif {[named_shape [ulcl_wire_ops [$net getWire]]] eq $shape($name)} {
    incr same
    continue
  } else {
    set note "$name: differs"
  }
  if {$wide($name)} {
    lappend wide_differ "$note (wide rule)"
  } else {
    lappend differ $note
  }
}
set f [open $::env(CLOCK_WIRES_OUT) w]
puts $f "# Clock nets with wires in $::env(CLOCK_WIRES_BEFORE): [array size shape]"
puts $f "# identical in $::env(CLOCK_WIRES_AFTER): $same; wide nets that differ: [llength $wide_differ]; other clock nets that differ: [llength $differ]"
foreach line [concat $wide_differ $differ] {
  puts $f $line
}
close $f
puts "clock_wires_compare: [array size shape] clock nets, $same identical, [llength $wide_differ] wide and [llength $differ] other nets differ"
if {[llength $wide_differ]} {
  puts "clock_wires_compare: FAIL, wide nets differ"
  exit 1
}
puts "clock_wires_compare: PASS"
