# Abstract LEF and netlists

proc stop {reason} {
  puts "views: FAIL, $reason"
  exit 1
}

foreach name {VIEWS_ODB VIEWS_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set work $::env(VIEWS_WORK)
file mkdir $work

# Load the database
puts "views: reading $::env(VIEWS_ODB)"
if {[catch {read_db $::env(VIEWS_ODB)} message]} {
  stop "database not read ($message)"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  stop "database holds no block"
}

# Write the abstract with whole-layer obstructions
write_abstract_lef -bloat_occupied_layers $work/abstract_raw.lef
set channel [open $work/abstract_raw.lef]
set raw [split [read $channel] \n]
close $channel

# Keep the obstructions on M1 to M8 only, each over the whole outline. M9
# holds the supply pins, which the top-level mesh lands on, and M8 is kept
# because the block's own straps run there. The tool's bloat stops at the
# highest shape and leaves the north margin open, and implant layers are left
# out, since no router reads them.
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [format "     RECT  0 0 %s %s ;" \
  [expr {([$die xMax] - [$die xMin]) / double($units)}] [expr {([$die yMax] - [$die yMin]) / double($units)}]]
set kept_layers {M1 M2 M3 M4 M5 M6 M7 M8}
set lines {}
set in_obs 0
set obs_layers {}
foreach line $raw {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
    lappend lines $line
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    lappend lines $line
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$layer in $kept_layers} {
      lappend obs_layers $layer
      lappend lines $line $outline
    }
  } elseif {!$in_obs} {
    lappend lines $line
  }
}
if {[lsort $obs_layers] ne [lsort $kept_layers]} {
  stop "abstract obstructions on [join $obs_layers { }], expected [join $kept_layers { }]"
}
set channel [open $work/ulcl.lef w]
puts -nonewline $channel [join $lines \n]
close $channel

# Confirm the supply pins
set text [join $lines \n]
foreach {net use} {VDD POWER VSS GROUND} {
  set pattern "PIN $net\\s+DIRECTION INOUT ;\\s+USE $use ;\\s+PORT\\s+LAYER M9 ;\\s+RECT"
  if {![regexp $pattern $text]} {
    stop "abstract has no $net pin of use $use on M9"
  }
  set straps 0
  foreach bpin [[$block findBTerm $net] getBPins] {
    incr straps [llength [$bpin getBoxes]]
  }
  puts "views: abstract has $net on M9, $straps straps in the database"
}
puts "views: abstract LEF with obstructions on [join $obs_layers { }]"

# Find the physical-only masters: fill, tap and decap have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr removed
  }
}
set total [llength [$block getInsts]]

# Write the netlists
write_verilog -remove_cells $physical $work/ulcl.v
puts "views: netlist of [expr {$total - $removed}] cells, $removed physical-only cells left out"
write_verilog -include_pwr_gnd $work/ulcl_physical.v
puts "views: physical netlist of $total cells with supplies"
puts "views: physical done"
