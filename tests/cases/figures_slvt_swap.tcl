# Half the logic cells in SLVT

# Swap every second LVT or RVT cell for its SLVT twin, far past the 32% limit
set database [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem vt]} {
    continue
  }
  incr index
  if {$index % 2} {
    continue
  }
  set twin [$database findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "figures case: $swapped cells swapped to SLVT"
