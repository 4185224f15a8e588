# Hold buffers over the limit

# Rename every fifth logic cell as a hold buffer, about twice the 10% area limit
set renamed 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  incr index
  if {$index % 5 == 0 && [$inst rename "hold$index"]} {
    incr renamed
  }
}
puts "figures case: $renamed cells renamed hold<N>"
