# Instance boxes for the layout picture

read_db $::env(ULCL_PICTURE_ODB)
set block [ord::get_db_block]
set dump [open $::env(ULCL_PICTURE_DUMP) w]

# Write the die, then each instance with the unit it belongs to
set die [$block getDieArea]
puts $dump "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]} {
    continue
  } elseif {[regexp {^(u_[a-z_]+|g_trie)} $name unit]} {
    set kind $unit
  } else {
    set kind other
  }
  set box [$inst getBBox]
  puts $dump "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $dump
puts "layout dump: [llength [$block getInsts]] instances"
