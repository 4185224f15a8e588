# Macro placement by function

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set halo $::env(MACRO_ROWS_HALO_X)

# Find macros of one master, in index order
proc macros_of {master_name {pattern *}} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Put a macro's lower-left corner on the site and row grid
# Rows every 2.16 um also lie on the M4 tracks, so R0 pins land on track. place_macro moves a
# mirrored macro by up to one track to put its pins on track, which takes it off the row grid.
set row_pitch [expr {8 * $row_height}]
proc place_on_grid {name x y orient} {
  global core_x0 core_y0 site_width row_pitch halo
  set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_pitch + 1e-6) * $row_pitch}]
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orient
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  puts "ULCL macro: $name [$inst getOrient] at [format {%.3f %.3f} [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]"
}

# Partition the 23 macros
set deep_tables [macros_of fakeram7_2048x39]
set context_table [lsearch -all -inline -regexp $deep_tables {source_match|ctx|context}]
set trie_tables [lsearch -all -inline -not -regexp $deep_tables {source_match|ctx|context}]
set prefix_banks [macros_of fakeram_256x128]
set hold_banks [macros_of fakeram7_64x256 *hold*]
set template_banks [lsearch -all -inline -not -glob [macros_of fakeram7_64x256] *hold*]
if {[llength $trie_tables] != 8 || [llength $context_table] != 1 || [llength $prefix_banks] != 8
    || [llength $hold_banks] != 4 || [llength $template_banks] != 2} {
  error "ULCL macro: unexpected macro set: trie $trie_tables context $context_table prefix $prefix_banks hold $hold_banks template $template_banks"
}

# Trie row T0..T7 then CTX, flush with the top, pins west into a 12 um channel
# Every second macro is mirrored so that level k's read data meets level k+1's address pins.
# The west strip of 20 um carries the west pins' wires onto the macros' M6; the
# ingress logic is placed freely (run place-5).
set ingress_column 20.0
set trie_channel 12.0
set trie_width 20.33
set trie_height 166.6
set x [expr {$core_x0 + $ingress_column}]
set index 0
foreach name [concat $trie_tables $context_table] {
  set x [expr {$x + $trie_channel}]
  set orient [expr {$index % 2 ? "MX" : "R0"}]
  place_on_grid $name $x [expr {$core_y1 - $trie_height}] $orient
  set x [expr {$x + $trie_width}]
  incr index
}
set context_x1 [ord::dbu_to_microns [[[[ord::get_db_block] findInst [lindex $context_table 0]] getBBox] xMax]]

# Prefix pairs along the bottom, MY and R0 facing a shared 10 um channel
set prefix_width 16.72
set prefix_channel 10.0
set prefix_back_gap 5.4
set x [expr {$core_x0 + $ingress_column}]
foreach {left right} $prefix_banks {
  place_on_grid $left $x $core_y0 MY
  place_on_grid $right [expr {$x + $prefix_width + $prefix_channel}] $core_y0 R0
  set x [expr {$x + 2 * $prefix_width + $prefix_channel + $prefix_back_gap}]
}

# Hold column H0..H3 on the east edge, R0, pins west; template pair B1 B0 above it
# Each of these macros has about 520 signal pins on its west edge. In a block of
# three columns by two rows (runs grt-1 to route-1) the inner columns' pins faced
# the back of their western neighbour, so about 2,000 wires crossed the western
# column, where M6 is the only horizontal layer above the macros: global routing
# left 128 tracks of overflow there and detailed routing did not converge (run
# route-1). Here every hold pin faces the open logic area in the west, where the
# hold write data comes from and the rewrite logic that reads it sits, and only
# the 553 output wires cross the column, on M6 over four macro heights. The
# template pair stands at the north end of the column, B1 mirrored so that both
# pin edges face a shared channel that opens south onto the rewrite logic. The
# east strip of 8 um lets the east pins' M4 wires rise to M6 over the column.
set wide_width 33.25
set wide_height 46.8
set east_strip 8.0
set template_channel 29.0
set column_x [expr {$core_x1 - $east_strip - $wide_width}]
set column_pitch [expr {ceil(($wide_height + 2 * $halo) / $row_pitch) * $row_pitch}]
for {set index 0} {$index < 4} {incr index} {
  place_on_grid [lindex $hold_banks $index] $column_x [expr {$core_y0 + $index * $column_pitch}] R0
}
set template_y [expr {$core_y1 - $wide_height}]
place_on_grid [lindex $template_banks 0] $column_x $template_y R0
set template_west_x [expr {$column_x - 2 * $halo - $template_channel - $wide_width}]
if {$template_west_x < $context_x1 + 2 * $halo} {
  error "ULCL macro: template bank at $template_west_x um would sit within two halos of the context table ending at $context_x1 um"
}
place_on_grid [lindex $template_banks 1] $template_west_x $template_y MY
