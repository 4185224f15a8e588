# Nets around pins that detailed routing found without access

# The ECO route keeps the wires of nets that no changed cell touches. Where the
# new cells crowd a pin, those wires can leave it no access point (DRT-1231),
# so the nets of every cell within 3 um of such a pin are routed again, but
# for the wide clock nets of the designed tree, which are held (flow/clock_wires.tcl).
read_db $::env(ECO_UNBLOCK_ODB)
set block [ord::get_db_block]
set margin [ord::microns_to_dbu 3.0]
set names [dict create]

foreach pin_name [split [string trim $::env(ECO_UNBLOCK_PINS)]] {
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
  set inst NULL
  foreach candidate [list $inst_name [string map {\\ {}} $inst_name] [string map {[ \\[ ] \\]} [string map {\\ {}} $inst_name]]] {
    if {$inst eq "NULL"} {
      set inst [$block findInst $candidate]
    }
  }
  if {$inst eq "NULL"} {
    puts "eco_unblock: FAIL, no instance $inst_name"
    exit 1
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set cells 0
  foreach neighbour [$block getInsts] {
    set other [$neighbour getBBox]
    if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
    incr cells
    foreach iterm [$neighbour getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getNonDefaultRule] eq "NULL"} {
        dict set names [$net getName] 1
      }
    }
  }
  puts "eco_unblock: $pin_name, $cells cells within 3 um"
}

set channel [open $::env(ECO_UNBLOCK_OUT) w]
foreach name [dict keys $names] {
  puts $channel $name
}
close $channel
puts "eco_unblock: [dict size $names] nets listed for the route step"
