# Group clock gates forced open

set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]
if {$tie_master eq "NULL"} {
  puts "idle_power: FAIL, no TIEHIx1_ASAP7_75t_R in the libraries"
  exit 1
}

# Tie the enable of every root clock gate high, which leaves the gated groups
# clocked when they have no work
set forced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ICG* [[$inst getMaster] getName]] || ![regexp {^u_[a-z]+_gate\.u_icg$} $name]} {
    continue
  }
  set tie [odb::dbInst_create $block $tie_master "force_open_tie_$forced"]
  set net [odb::dbNet_create $block "force_open_enable_$forced"]
  set enable [$inst findITerm ENA]
  $enable disconnect
  $enable connect $net
  [$tie findITerm H] connect $net
  puts "idle_power: forced $name open"
  incr forced
}
if {$forced == 0} {
  puts "idle_power: FAIL, the case found no root clock gate"
  exit 1
}
