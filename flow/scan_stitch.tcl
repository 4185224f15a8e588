# Scan chain stitching by placement

# The ctl_clk flops get a chain of their own, so that no chain crosses between the
# two functional clocks. Chains still mix gated and ungated core_clk flops without
# lockup latches. In shift, scan_en opens every clock gate, so all of them shift on
# core_clk at 100 MHz, and the skew between branches falls on those hops as hold.
set block [ord::get_db_block]
set chain_count 16
set band_height [ord::microns_to_dbu 4.0]

# Collect the scan flops at their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "ULCL scan stitch: only $flop_count scan flops"
}

# Separate the flops on the divider's clock
set divider_gate [$block findInst u_clock_div.u_gate.u_icg]
if {$divider_gate eq "NULL"} {
  error "ULCL scan stitch: divider clock gate not found"
}
set ctl_net [[$divider_gate findITerm GCLK] getNet]
set ctl_flops {}
set core_flops {}
foreach flop $flops {
  if {[[[lindex $flop 0] findITerm CLK] getNet] eq $ctl_net} {
    lappend ctl_flops $flop
  } else {
    lappend core_flops $flop
  }
}
if {[llength $ctl_flops] == 0} {
  error "ULCL scan stitch: no flop on the divider's clock"
}

# Find the scan ports
proc scan_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "ULCL scan stitch: port $name not found"
  }
  return $bterm
}
proc pin_x {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Give the control chain the scan input nearest the control flops
set ctl_x 0
foreach flop $ctl_flops {
  incr ctl_x [lindex $flop 1]
}
set ctl_x [expr {$ctl_x / [llength $ctl_flops]}]
set order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set x [pin_x [scan_port "scan_in\[$chain\]"]]
  lappend order [list $chain $x [expr {abs($x - $ctl_x)}]]
}
set ctl_chain [lindex [lsort -integer -index 2 $order] 0 0]
set strips [dict create $ctl_chain $ctl_flops]

# Give the other chains the die's vertical strips in the west-to-east order of their
# scan inputs, split by x into sizes that differ by at most one
set order [lsort -integer -index 1 $order]
set core_chains [expr {$chain_count - 1}]
set core_count [llength $core_flops]
set base [expr {$core_count / $core_chains}]
set extra [expr {$core_count % $core_chains}]
set by_x [lsort -integer -index 1 $core_flops]
set start 0
set index 0
foreach entry $order {
  set chain [lindex $entry 0]
  if {$chain == $ctl_chain} {
    continue
  }
  set length [expr {$base + ($index < $extra ? 1 : 0)}]
  dict set strips $chain [lrange $by_x $start [expr {$start + $length - 1}]]
  incr start $length
  incr index
}

# Order a strip as a U, up its west half and down its east half, so that each chain
# starts and ends at the south edge next to the pin window. Each half is walked in
# bands of 4 um, alternating direction, to keep every hop short.
proc band_walk {members band_height upward} {
  set bands [dict create]
  foreach member $members {
    dict lappend bands [expr {[lindex $member 2] / $band_height}] $member
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set walk {}
  set eastward $upward
  foreach key $keys {
    set band [lsort -integer -index 1 [dict get $bands $key]]
    if {!$eastward} {
      set band [lreverse $band]
    }
    lappend walk {*}$band
    set eastward [expr {!$eastward}]
  }
  return $walk
}

# Take a flop's QN net, creating one if the output is unused
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_qn_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# Measure a hop
proc distance {ax ay bx by} {
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Remove a net that only a tie cell drives, with the tie cell
proc remove_tie_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set ties {}
  foreach iterm [$net getITerms] {
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return
    }
    lappend ties [$iterm getInst]
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$buffer_master eq "NULL"} {
  error "ULCL scan stitch: BUFx2_ASAP7_75t_L not found"
}

# Free every scan input from the loop left by the flop swap
foreach flop $flops {
  [[lindex $flop 0] findITerm SI] disconnect
}

# Stitch each chain
set report {}
dict for {chain members} $strips {
  set half [expr {[llength $members] / 2}]
  set walk [concat [band_walk [lrange $members 0 [expr {$half - 1}]] $band_height 1] \
                   [band_walk [lrange $members $half end] $band_height 0]]

  # Buffer scan_in beside its pin, so that the port drives one short wire
  # and the chain's first hop gets a driver that hold repair can size.
  # A buffer from an earlier run is reused.
  set scan_in [scan_port "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $port_net
  }
  set buffer [$block findInst "scan_in_buffer_$chain"]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  }
  foreach pin {A Y} {
    if {[[$buffer findITerm $pin] getNet] ne "NULL"} {
      [$buffer findITerm $pin] disconnect
    }
  }
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
  }
  [$buffer findITerm A] connect $port_net
  set net [$block findNet "scan_in_buffered_$chain"]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  }
  [$buffer findITerm Y] connect $net
  set core [$block getCoreArea]
  $buffer setLocation [pin_x $scan_in] [$core yMin]
  $buffer setPlacementStatus PLACED
  set previous_x [pin_x $scan_in]
  set previous_y 0
  set wire 0
  foreach member $walk {
    lassign $member inst x y
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    incr wire [distance $previous_x $previous_y $x $y]
    set previous_x $x
    set previous_y $y
  }

  # Drive scan_out from a buffer beside the last flop, so that the port's wire does
  # not load a functional net. A buffer from an earlier run is reused.
  set scan_out [scan_port "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  set buffer NULL
  if {$port_net ne "NULL" && [llength [$port_net getITerms]] == 1} {
    set driver [lindex [$port_net getITerms] 0]
    if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
    }
  }
  if {$buffer eq "NULL"} {
    if {$port_net ne "NULL"} {
      $scan_out disconnect
      remove_tie_net $port_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block [$scan_out getName]]
    $scan_out connect $port_net
    [$buffer findITerm Y] connect $port_net
  }
  set buffer_input [$buffer findITerm A]
  if {[$buffer_input getNet] ne "NULL"} {
    $buffer_input disconnect
  }
  $buffer_input connect $net
  set last_box [[lindex $walk end 0] getBBox]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED
  incr wire [distance $previous_x $previous_y [pin_x $scan_out] 0]

  # Record the length in the database for the shift simulation
  set key "ulcl_scan_chain_$chain"
  set property [odb::dbIntProperty_find $block $key]
  if {$property eq "NULL"} {
    odb::dbIntProperty_create $block $key [llength $walk]
  } else {
    $property setValue [llength $walk]
  }

  set first [[lindex $walk 0 0] getName]
  set last [[lindex $walk end 0] getName]
  lappend report [format "chain %2d  %5d flops  %7.1f um  first %s  last %s" \
    $chain [llength $walk] [ord::dbu_to_microns $wire] $first $last]
}

# Connect the supplies of the new buffers
global_connect

# Report the chains
foreach line $report {
  puts "ULCL scan stitch: $line"
}
if {[info exists ::env(REPORTS_DIR)] && [file isdirectory $::env(REPORTS_DIR)]} {
  set channel [open [file join $::env(REPORTS_DIR) 3_3_scan_chains.rpt] w]
  puts $channel [join $report \n]
  close $channel
}
puts "ULCL scan stitch: $flop_count flops, [llength $ctl_flops] on ctl_clk in chain $ctl_chain, the rest in chains of $base to [expr {$base + ($extra > 0)}]"
