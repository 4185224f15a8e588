# Pin placement by edge and interface

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set margin $::env(CORE_MARGIN_UM)

# Pin order by edge
source [file join [file dirname [info script]] pin_order.tcl]

# Keep the header pins clear of the corners by 10 um
set edge_low [expr {$margin + 10.0}]
set edge_high [expr {$die_y1 - $margin - 10.0}]

# The south window lies between the last prefix pair and the hold column, as in macros.tcl.
set window_x0 [expr {$margin + 20.0 + 4 * (2 * 16.72 + 10.0 + 5.4) + 4.0}]
set window_x1 [expr {$die_x1 - $margin - 8.0 - 33.25 - 4.0}]
puts "ULCL pins: west and east [format {%.1f-%.1f} $edge_low $edge_high] um, south window [format {%.1f-%.1f} $window_x0 $window_x1] um"

# Spread each edge's pins evenly over its span, centred on the routing tracks (M4 and M5 have a 48 nm pitch)
proc spread_pins {names edge low high layer die_x1} {
  set track 0.048
  set offset 0.012
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $track) * $track}]
    switch $edge {
      west {set location [list 0.042 $along]; set size {0.084 0.024}}
      east {set location [list [expr {$die_x1 - 0.042}] $along]; set size {0.084 0.024}}
      south {set location [list $along 0.042]; set size {0.024 0.084}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

spread_pins $west_pins west $edge_low $edge_high $::env(IO_PLACER_H) $die_x1
spread_pins $east_pins east $edge_low $edge_high $::env(IO_PLACER_H) $die_x1
spread_pins $south_pins south $window_x0 $window_x1 $::env(IO_PLACER_V) $die_x1
