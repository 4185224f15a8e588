# Placed design report

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(ULCL_REPORT_ODB)] ? $::env(ULCL_REPORT_ODB) : "3_6_place_repair_timing.odb"}]
load_design $stage 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $::env(ULCL_REPORT_FILE) w]
puts "place report: $stage"

# Outline and utilization
set core [$block getCoreArea]
set core_w [ord::dbu_to_microns [$core dx]]
set core_h [ord::dbu_to_microns [$core dy]]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
array set flavour {SL 0 L 0 R 0}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    incr flavour($vt)
  }
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  }
  if {[string match DFF* [$master getName]]} {
    incr flops
  }
}
puts $report [format "core            %.1f x %.1f um, %.0f um2" $core_w $core_h [expr {$core_w * $core_h}]]
puts $report [format "macros          %.0f um2" $macro_area]
puts $report [format "standard cells  %d, %.0f um2" $cells $cell_area]
puts $report [format "utilization     %.1f%% (macros and cells over the core)" [expr {100.0 * ($macro_area + $cell_area) / ($core_w * $core_h)}]]
puts $report [format "flops           %d scan, %d without scan" $scan_flops $flops]
puts $report [format "threshold       SLVT %d (%.1f%%), LVT %d, RVT %d" $flavour(SL) [expr {100.0 * $flavour(SL) / $cells}] $flavour(L) $flavour(R)]

# Macro placement
puts $report "\nmacro                                     master              x (um)   y (um)  orient"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    puts $report [format "%-41s %-18s %8.2f %8.2f  %s" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]]
  }
}

close $report

# Timing over both corners
set handle [open $::env(ULCL_REPORT_FILE) a]
puts $handle "\nsetup and hold over the slow and fast corners"
close $handle
report_worst_slack -max -digits 1 >> $::env(ULCL_REPORT_FILE)
report_tns -digits 1 >> $::env(ULCL_REPORT_FILE)
report_worst_slack -min -digits 1 >> $::env(ULCL_REPORT_FILE)

# Worst paths at the slow corner
report_checks -path_delay max -group_path_count 10 -format end -corner slow > $::env(ULCL_REPORT_FILE).paths
report_checks -path_delay max -corner slow -fields {fanout cap} -digits 1 >> $::env(ULCL_REPORT_FILE).paths
report_checks -path_delay min -group_path_count 5 -format end -corner fast >> $::env(ULCL_REPORT_FILE).paths
puts "place report: written $::env(ULCL_REPORT_FILE)"
