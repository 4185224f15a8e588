# Forwarded control clock balance

# The tree builder sees no flop behind the forwarding gate and pads its input with
# delay buffers as if it were a leaf, so ctl_clk_out would leave far after the
# ctl_clk flops are clocked. Remove the padding, nearest the gate first, while the
# port's clock still arrives after the mean of the ctl_clk flops.
set block [ord::get_db_block]
set forward_gate [$block findInst u_clock_div.u_out_gate.u_icg]
set divider_gate [$block findInst u_clock_div.u_gate.u_icg]
if {$forward_gate eq "NULL" || $divider_gate eq "NULL"} {
  error "ULCL clock forward: clock gates not found"
}

# Find the last driver before the port
set port [$block findBTerm ctl_clk_out]
set port_driver NULL
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_driver $iterm
  }
}
if {$port_driver eq "NULL"} {
  error "ULCL clock forward: ctl_clk_out has no driver"
}
set port_pin "[[$port_driver getInst] getName]/[[$port_driver getMTerm] getName]"

# Collect the control flops below the divider's gate
proc ulcl_clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[ulcl_clock_sinks [$output getNet]]
      }
    } elseif {[string match SDF* $master]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}
set ctl_pins [ulcl_clock_sinks [[$divider_gate findITerm GCLK] getNet]]
if {[llength $ctl_pins] == 0} {
  error "ULCL clock forward: no flop below the divider's gate"
}

proc ulcl_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The single-fanout buffer chain that feeds the forwarding gate, nearest the gate first
# Repair may put a long-wire buffer between the gate and the tree's delay buffers
# (route-2: max_length27706 drove the gate, and no padding was removed).
proc ulcl_forward_chain {gate} {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {[llength [$net getITerms]] == 2} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# Remove padding while the port stays late
set removed 0
while {1} {
  set target [ulcl_mean_arrival $ctl_pins]
  set port_arrival [get_property [get_pins $port_pin] arrival_max_rise]
  set buffer NULL
  foreach inst [ulcl_forward_chain $forward_gate] {
    if {[string match delaybuf* [$inst getName]]} {
      set buffer $inst
      break
    }
  }
  if {$buffer eq "NULL"} {
    break
  }
  set buffer_delay [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] - \
                          [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
  if {$port_arrival - $buffer_delay < $target} {
    break
  }
  set upstream [[$buffer findITerm A] getNet]
  set downstream [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$downstream getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $upstream
  }
  odb::dbNet_destroy $downstream
  estimate_parasitics -placement
  incr removed
}
puts [format "ULCL clock forward: %d delay buffers removed, ctl_clk_out at %.1f ps, ctl_clk flops at %.1f ps on average" \
  $removed [get_property [get_pins $port_pin] arrival_max_rise] [ulcl_mean_arrival $ctl_pins]]
