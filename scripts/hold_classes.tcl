# Hold buffers by class

proc stop {text} {
  puts "hold_classes: FAIL, cannot run: $text"
  exit 1
}

if {![info exists ::env(HOLD_ODB)] || ![file readable $::env(HOLD_ODB)]} {
  stop "set HOLD_ODB to a readable database"
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(HOLD_ODB) holds no block"
}

# Walk from a net through buffers to what it finally drives or comes from
proc is_buffer {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^hold[0-9]+$} $name] || [regexp {^(BUF|HB)} $master]}]
}

proc source_of {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [expr {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] ? "register" : "logic"}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

proc sink_of {net} {
  set kinds {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend kinds {*}[sink_of [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend kinds scan
    } elseif {[[$inst getMaster] isBlock]} {
      lappend kinds macro
    } else {
      lappend kinds logic
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend kinds port
  }
  return $kinds
}

# Classify each chain of hold buffers once, by its first cell
set classes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  set source [source_of $input_net]
  set sinks [lsort -unique [sink_of [[$inst findITerm Y] getNet]]]
  if {$source eq "port"} {
    set class "from an input port"
  } elseif {[lsearch -exact $sinks port] >= 0} {
    set class "to an output port"
  } elseif {$sinks eq "scan"} {
    set class "scan hop (SI pins only)"
  } elseif {[lsearch -exact $sinks macro] >= 0} {
    set class "into an SRAM"
  } else {
    set class "register to register"
  }
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict update classes $class entry {
    if {![info exists entry]} { set entry {0 0.0} }
    lassign $entry count total
    set entry [list [expr {$count + 1}] [expr {$total + $area}]]
  }
}

# Report
puts "hold_classes: $::env(HOLD_ODB)"
set all_count 0
set all_area 0.0
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] count area
  puts [format "  %-28s %7d cells %9.1f um2" $class $count $area]
  incr all_count $count
  set all_area [expr {$all_area + $area}]
}
puts [format "  %-28s %7d cells %9.1f um2" total $all_count $all_area]
