# Core size from the synthesized area

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Sum macro and standard cell area, each D flop at the size of its scan twin
set macro_area 0.0
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# Derive the core at the target utilization and aspect
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set aspect $::env(CORE_ASPECT)
set core_area [expr {($macro_area + $cell_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_width / $aspect}]

# Keep the trie row above the prefix row, and the hold column of four macros
# below the template pair, with halos between them and up to one 2.16 um macro
# grid step lost at each macro.
set halo $::env(MACRO_ROWS_HALO_Y)
set trie_stack [expr {166.6 + 84.0 + 4 * $halo + 2 * 2.16}]
set hold_stack [expr {5 * (46.8 + 2 * $halo + 2.16)}]
set stack_height [expr {max($trie_stack, $hold_stack)}]
if {$core_height < $stack_height} {
  puts "ULCL floorplan: core height [format %.3f $core_height] um is below the macro stack of [format %.3f $stack_height] um, so the core grows at the same aspect"
  set core_height $stack_height
  set core_width [expr {$core_height * $aspect}]
}

# Snap to whole sites and rows
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set margin $::env(CORE_MARGIN_UM)

puts "ULCL floorplan: macros [format %.1f $macro_area] um2, standard cells [format %.1f $cell_area] um2 ($flop_count flops at scan size)"
puts "ULCL floorplan: core area ([format %.1f $macro_area] + [format %.1f $cell_area]) / $utilization = [format %.1f $core_area] um2"
puts "ULCL floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um at aspect $aspect, margin $margin um"

# The outline was fixed at RTL freeze. The derived core is printed for
# comparison, and the frozen one is used.
if {[info exists ::env(ULCL_FROZEN_CORE)] && $::env(ULCL_FROZEN_CORE) ne ""} {
  lassign $::env(ULCL_FROZEN_CORE) frozen_width frozen_height
  set core_width $frozen_width
  set core_height $frozen_height
  if {$core_height < $stack_height} {
    error "ULCL floorplan: frozen core height $core_height um is below the macro stack of [format %.3f $stack_height] um"
  }
  puts "ULCL floorplan: frozen core [format %.3f $core_width] x [format %.3f $core_height] um, utilization [format %.2f [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]% at scan size"
}

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
