# Floorplan and scan check

set failures 0
set checks 0

proc report {ok text} {
  global failures checks
  incr checks
  if {$ok} {
    puts "  pass  $text"
  } else {
    puts "  FAIL  $text"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

foreach name {FLOORPLAN_ODB PLACED_ODB FLOW_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "ULCL floorplan check: FAIL, $name is not set or not readable"
    exit 1
  }
}

# Read the flow settings
set settings {}
set channel [open $::env(FLOW_CONFIG)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $channel
puts "ULCL floorplan check: settings from $::env(FLOW_CONFIG)"
foreach key {MAX_ROUTING_LAYER CORE_UTILIZATION_TARGET CORE_ASPECT MACRO_ROWS_HALO_X} {
  if {![dict exists $settings $key]} {
    report 0 "setting $key present"
  }
}
set target [dict get $settings CORE_UTILIZATION_TARGET]
set aspect [dict get $settings CORE_ASPECT]
set halo [dict get $settings MACRO_ROWS_HALO_X]
report [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M7"}] "signals end on M7 (MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER])"
report [expr {$target == 53}] "utilization target 53% (CORE_UTILIZATION_TARGET $target)"
report [expr {abs($aspect - 1.5) < 1e-6}] "aspect target 3:2 (CORE_ASPECT $aspect)"

# Utilization and aspect at the floorplan
puts "ULCL floorplan check: floorplan $::env(FLOORPLAN_ODB)"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set block [[$floorplan_db getChip] getBlock]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
report [expr {abs($utilization - 53.0) <= 1.5}] [format "utilization %.2f%% within 1.5 points of 53%%" $utilization]
report [expr {abs($core_width / $core_height - 1.5) <= 0.01}] [format "core %.3f x %.3f um, aspect %.4f" $core_width $core_height [expr {$core_width / $core_height}]]

# The placed design
puts "ULCL floorplan check: placed $::env(PLACED_ODB)"
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Macro roles, in the order of the plan
proc macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [[ord::get_db_block] findInst $name]
  }
  return $found
}
set context {}
set trie {}
foreach inst [macros_of fakeram7_2048x39] {
  if {[regexp {source_match|ctx|context} [$inst getName]]} {
    lappend context $inst
  } else {
    lappend trie $inst
  }
}
set prefix [macros_of fakeram_256x128]
set wide [macros_of fakeram7_64x256]
report [expr {[llength $trie] == 8 && [llength $context] == 1 && [llength $prefix] == 8 && [llength $wide] == 6}] \
  "macro set: 8 trie, 1 context, 8 prefix, 6 hold and template"

# Orientation and row of each macro
set top_gap 3.0
set index 0
set previous_x -1
foreach inst [concat $trie $context] {
  set expected [expr {$index % 2 ? "MX" : "R0"}]
  set box [$inst getBBox]
  set flush [expr {[microns [$core yMax]] - [microns [$box yMax]] <= $top_gap}]
  set ordered [expr {[$box xMin] > $previous_x}]
  report [expr {[$inst getOrient] eq $expected && $flush && $ordered}] \
    "trie row [$inst getName]: [$inst getOrient] (plan $expected), top gap [format %.2f [expr {[microns [$core yMax]] - [microns [$box yMax]]}]] um"
  set previous_x [$box xMin]
  incr index
}
set index 0
foreach inst $prefix {
  set expected [expr {$index % 2 ? "R0" : "MY"}]
  set box [$inst getBBox]
  report [expr {[$inst getOrient] eq $expected && [$box yMin] == [$core yMin]}] \
    "prefix row [$inst getName]: [$inst getOrient] (plan $expected), on the bottom edge"
  incr index
}
set core_mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
set east_strip [ord::microns_to_dbu 10.0]
foreach inst $wide {
  set box [$inst getBBox]
  if {[string match *hold* [$inst getName]]} {
    report [expr {[$inst getOrient] eq "R0" && [$box xMin] > $core_mid_x && [$core xMax] - [$box xMax] <= $east_strip}] \
      "hold column [$inst getName]: [$inst getOrient] (plan R0), east gap [format %.2f [microns [expr {[$core xMax] - [$box xMax]}]]] um"
  } else {
    set expected [expr {[string match *b1* [$inst getName]] ? "MY" : "R0"}]
    report [expr {[$inst getOrient] eq $expected && [$box xMin] > $core_mid_x && [microns [$core yMax]] - [microns [$box yMax]] <= $top_gap}] \
      "template pair [$inst getName]: [$inst getOrient] (plan $expected), top gap [format %.2f [expr {[microns [$core yMax]] - [microns [$box yMax]]}]] um"
  }
}

# Keep-outs between macros and around them
set macros [concat $trie $context $prefix $wide]
set halo_dbu [ord::microns_to_dbu $halo]
set close {}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {max($gap_x, $gap_y) < 2 * $halo_dbu} {
      lappend close "[$first getName]/[$second getName]"
    }
  }
}
report [expr {[llength $close] == 0}] "macros at least two halos ([expr {2 * $halo}] um) apart [lrange $close 0 3]"
# Judge the rows, since cells at global placement may still overlap macros and only rows bind
# the legal placement.
set intruders {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_dbu && [$box xMin] < [$keep xMax] + $halo_dbu
        && [$box yMax] > [$keep yMin] - $halo_dbu && [$box yMin] < [$keep yMax] + $halo_dbu} {
      lappend intruders [$row getName]
      break
    }
  }
}
report [expr {[llength $intruders] == 0}] "no placement row inside a macro halo of $halo um ([llength $intruders] found) [lrange $intruders 0 3]"

# Pin sides and order
proc pin_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
source [file join [file dirname [info script]] .. flow pin_order.tcl]
set sides [dict create west $west_pins east $east_pins]
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ni {POWER GROUND} && ![string match hdr_* $name]} {
    lappend south $name
  }
}
dict set sides south $south
dict for {side names} $sides {
  set wrong {}
  set unordered 0
  set previous -1
  foreach name $names {
    set center [pin_center $name]
    if {$center eq ""} {
      lappend wrong $name
      continue
    }
    lassign $center x y
    switch $side {
      west {set ok [expr {$x < [$core xMin]}]; set along $y}
      east {set ok [expr {$x > [$core xMax]}]; set along $y}
      south {set ok [expr {$y < [$core yMin]}]; set along $x}
    }
    if {!$ok} {
      lappend wrong $name
    }
    if {$side ne "south" && $along <= $previous} {
      incr unordered
    }
    set previous $along
  }
  report [expr {[llength $wrong] == 0}] "[llength $names] pins on the $side edge [lrange $wrong 0 3]"
  if {$side ne "south"} {
    report [expr {$unordered == 0}] "$side pins in the documented order, south to north"
  }
}

# Scan flops
# Follow a net back through buffers to the port that drives it
proc source_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set plain {}
set scan 0
set loose {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend loose [$inst getName]
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  }
}
report [expr {$scan > 0 && [llength $plain] == 0}] "every flop a scan flop ($scan scan, [llength $plain] plain) [lrange $plain 0 3]"
report [expr {[llength $loose] == 0}] "scan_en on every scan enable, chains stitched after placement ([llength $loose] not) [lrange $loose 0 3]"

# Power on M8 and M9, block pins on M9
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  set pin_layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set pin_layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  report [expr {[dict exists $layers M8] && [dict exists $layers M9]}] "$net_name straps on M8 and M9 (layers [lsort [dict keys $layers]])"
  report [expr {[dict keys $pin_layers] eq "M9"}] "$net_name block pins on M9 only ([dict keys $pin_layers])"
}

# Signal routing limit in the database
set top_signal [[[ord::get_db] getTech] findLayer M7]
report [expr {$top_signal ne "NULL"}] "layer M7 present"

if {$failures > 0} {
  puts "ULCL floorplan check: FAIL, $failures of $checks checks failed"
  exit 1
}
puts "ULCL floorplan check: PASS, $checks checks"
