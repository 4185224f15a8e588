# Chain 5 cut after its hundredth flop

set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[5]}] getNet]
set flop NULL

# Step over the scan input's port buffer
foreach iterm [$net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
    set net [[[$iterm getInst] findITerm Y] getNet]
  }
}

# Follow the chain from its scan input
for {set position 0} {$position < 100} {incr position} {
  set next NULL
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set next [$iterm getInst]
    }
  }
  if {$next eq "NULL"} {
    error "chain 5 ends after $position flops"
  }
  set flop $next
  set net [[$flop findITerm QN] getNet]
}

# Loop the next flop's scan input back from its own output
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set victim [$iterm getInst]
    $iterm disconnect
    $iterm connect [[$victim findITerm QN] getNet]
    puts "scan_case: [$victim getName] no longer follows [$flop getName]"
  }
}
