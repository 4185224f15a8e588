# ECO on the routed database: hold repair at the fast corner
#
# Reads 6_final.odb of the base variant (ULCL_ECO_BASE) with the fast corner's
# Liberty alone and the parasitics that the final report extracted, repairs
# hold, legalizes, reroutes only the nets whose pins were added or moved, fills
# and writes 6_1_fill.odb of this variant. The flow's own final report and GDS
# steps then run on it.
#
# One corner only: with the slow and fast corners in one session the divided
# control clock gets mixed latencies, and the flow's hold repair after the tree
# read u_ctl_regs.write_address[4] at -169.8 ps, where a fast-corner session
# reads -5.0 ps, and gave up there (run route-3). The misses it left are scan
# hops, which shift mode times at 100 MHz, and a few functional paths.

source $::env(SCRIPTS_DIR)/load.tcl
set base $::env(ULCL_ECO_BASE)
foreach name {6_final.odb 6_final.sdc 6_final.spef} {
  if {![file readable $base/$name]} {
    error "ULCL ECO: $base/$name is missing"
  }
}
source_env_var_if_exists PLATFORM_TCL
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
set_propagated_clock [all_clocks]
source $::env(ULCL_FLOW_DIR)/route_congestion.tcl
read_spef $base/6_final.spef

# Cells that repair may use, as in the flow after the tree
foreach pattern $::env(DONT_USE_CELLS) {
  set cells [get_lib_cells -quiet */$pattern]
  if {[llength $cells]} {
    set_dont_use $cells
  }
}
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]

set block [ord::get_db_block]
puts "ULCL ECO: before, worst hold [format %.1f [worst_slack -min]] ps, worst setup [format %.1f [worst_slack -max]] ps"

# Remember every instance's place and every net's pins
array set place {}
foreach inst [$block getInsts] {
  set place([$inst getName]) [$inst getLocation]
}
array set pins {}
foreach net [$block getNets] {
  set list {}
  foreach iterm [$net getITerms] {
    lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set pins([$net getName]) [lsort $list]
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize only the new cells: every cell placed before the repair is locked
# while detailed placement runs. In route-3, legalizing with all cells free
# moved 5,489 of them, and detailed routing then stopped with DRT-1231 on
# pins that had lost their access point.
set fixed {}
foreach inst [$block getInsts] {
  if {[info exists place([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
puts "ULCL ECO: [llength $fixed] cells held in place while the new ones were legalized"

# Reroute every net with a new, lost or moved pin, and every net of a cell
# beside a new or moved cell. In run route-3 the ECO's detailed route stopped
# with DRT-1231 on u_ingress.beat0[103]/D, a pin of an untouched net whose
# access a neighbouring new cell had taken, after rerouting only the nets with
# changed pins.
set touched {}
foreach inst [$block getInsts] {
  if {![info exists place([$inst getName])] || $place([$inst getName]) ne [$inst getLocation]} {
    lappend touched $inst
  }
}
# Cells whose outline lies within a margin of a touched cell, found through a
# grid of 10 um bins
set margin [ord::microns_to_dbu 1.0]
set bin [ord::microns_to_dbu 10.0]
array set bins {}
foreach inst $touched {
  set box [$inst getBBox]
  for {set bx [expr {([$box xMin] - $margin) / $bin}]} {$bx <= ([$box xMax] + $margin) / $bin} {incr bx} {
    for {set by [expr {([$box yMin] - $margin) / $bin}]} {$by <= ([$box yMax] + $margin) / $bin} {incr by} {
      lappend bins($bx,$by) $box
    }
  }
}
array set neighbour {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set found 0
  for {set bx [expr {[$box xMin] / $bin}]} {!$found && $bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {!$found && $by <= [$box yMax] / $bin} {incr by} {
      if {![info exists bins($bx,$by)]} {
        continue
      }
      foreach other $bins($bx,$by) {
        if {[$box xMax] + $margin >= [$other xMin] && [$box xMin] - $margin <= [$other xMax]
            && [$box yMax] + $margin >= [$other yMin] && [$box yMin] - $margin <= [$other yMax]} {
          set neighbour([$inst getName]) 1
          set found 1
          break
        }
      }
    }
  }
}
puts "ULCL ECO: [llength $touched] new or moved cells, [array size neighbour] cells beside them or among them"
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set list {}
  set reroute 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend list "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[info exists neighbour([$inst getName])] || ![info exists place([$inst getName])]
        || $place([$inst getName]) ne [$inst getLocation]} {
      set reroute 1
    }
  }
  if {$reroute || ![info exists pins($name)] || $pins($name) ne [lsort $list]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "ULCL ECO: $changed nets to reroute"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

estimate_parasitics -global_routing
puts "ULCL ECO: after, worst hold [format %.1f [worst_slack -min]] ps, worst setup [format %.1f [worst_slack -max]] ps (global-route estimates)"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
