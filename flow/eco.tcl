# ECO on the routed database, one step a session
#
# ULCL_ECO_STEP names the step. Each repair step reads the database of the step
# before it, with one corner's Liberty alone, and writes its own:
#
#   clock       slow corner, functional constraints, with the latency tree
#               only: BUFx4 pads ahead of the clock gates whose sinks the
#               base extraction puts more than 70 ps before the latest core
#               sink (ulcl_clock_pads below)
#   hold_func   fast corner, the flow's constraints (scan_en free, so that
#               the scan hops that sign-off times in func are seen):
#               repair_timing -hold
#   hold_shift  fast corner, shift-mode constraints: repair_timing -hold
#   setup       slow corner, functional constraints (scan_en held low):
#               repair_design (slew, capacitance, fanout) and repair_timing -setup
#   route       unroutes the nets of every cell beside a changed one (clock
#               nets excepted), holds the wires of every clock net that keeps
#               them as FIXED and shows the router the wide nets' drawn width
#               (flow/clock_wires.tcl), routes every net without wires, reports
#               any held clock net that changed and any DRC marker that names a
#               wide net, fills; writes 6_1_fill.odb for the flow's final
#               report and GDS steps
#
# The fix round runs the same way in a variant of its own (fix), on the
# final database of the eco variant and that variant's final report's
# extraction, in which every net has its wires:
#
#   fix         slow corner, functional constraints: swaps the RVT and LVT
#               cells of register paths under 20 ps of setup slack to SLVT in
#               place, gives the launching register of a path still under
#               10 ps the SDFHx4 in SLVT, splits each clock leaf whose
#               farthest register clock pin is over 55 ps of slew, then
#               repair_design and
#               repair_timing -setup by sizing alone; lists the nets on paths
#               under ULCL_ECO_SETUP_GUARD ps of setup slack (the guard)
#   hold_func, hold_shift  as in the ECO, with the guarded nets marked
#               dont_touch: the fix step's slew repeaters can speed an input
#               path past its hold margin (run release-1.6c: a repeater on the
#               scan_in[10] net took 32 ps off that path after the ECO's hold
#               repair, -1.9 ps at FF at sign-off), and a hold step, which
#               times FF alone, must not put its buffer on a path that the
#               fix step left with little setup slack at SS (run release-1.6d:
#               an HB2xp67 after u_ingress.hdr_valid_s1, -51.5 ps at SS)
#   fix_route   as route, for the cells that fix and the hold steps changed
#
# The fix round exists because the repair steps see the nets that an earlier
# step changed without parasitics: in run release-1.1 the setup step read
# +19.3 ps where sign-off read -9.5 ps (u_stats.headers_in[31]), and the ECO
# route's detours left 13 pins over 0.32 ns of slew at SS. The one leaf over
# 60 ps of clock slew at TT (clk_ungated_tile15c0_l1_4, 32 flip-flops, 65.7 ps
# at its farthest pins) read 69.2 ps at SS on the same database, and the next
# worst leaf 48.1 ps, hence the 55 ps bound at SS.
#
# One corner a session: with the slow and fast corners in one session the
# divided control clock gets mixed latencies, and the flow's hold repair after
# the tree read u_ctl_regs.write_address[4] at -169.8 ps, where a fast-corner
# session reads -5.0 ps, and gave up there (run route-3).
#
# Parasitics: the extraction of the base database (6_final.spef), leaving out
# every net whose pins an earlier step changed (those have lost their wires).
# Nets without parasitics, those and the ones repair creates in the session,
# count their pins' capacitance alone: optimistic for setup and pessimistic
# for hold. Global-route estimates beneath the extraction are refused
# (EST-0104, inconsistent parasitics state, route-3 trial). The nets of cells
# beside a changed cell keep their wires and extraction until the route step:
# unrouting them in the repair steps (trial eco-2) left 86,669 nets without
# parasitics by the last step, and hold repair on those pin-only loads added
# buffers that sign-off did not need, 0.49 ns of setup miss on input paths.

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ULCL_ECO_STEP)
set base $::env(ULCL_ECO_BASE)
set results $::env(RESULTS_DIR)
# The flow's finish step writes 6_final.sdc; an ECO variant's final report
# leaves its constraints in 6_1_fill.sdc. scripts/eco.sh names the base's
# (ULCL_ECO_BASE_SDC), since a round on an ECO variant's database may hold
# any step.
set base_sdc $::env(ULCL_ECO_BASE_SDC)
foreach name [list 6_final.odb $base_sdc 6_final.spef] {
  if {![file readable $base/$name]} {
    error "ULCL ECO: $base/$name is missing"
  }
}
# The steps of this run in order (ULCL_ECO_STEPS, from scripts/eco.sh): each
# reads the database of the step before it, the first the base database, and
# a routing step routes the cells that the repair steps since the last
# routing step changed
set known {clock hold_func hold_shift setup route fix fix_route}
set order $::env(ULCL_ECO_STEPS)
array set previous {}
array set routes {}
set prior {}
set since {}
foreach name $order {
  if {$name ni $known} {
    error "ULCL ECO: unknown step '$name' in '$order'"
  }
  set previous($name) $prior
  if {$name in {route fix_route}} {
    set routes($name) $since
    set since {}
  } else {
    lappend since $name
  }
  set prior $name
}
if {![info exists previous($step)]} {
  error "ULCL ECO: step '$step' is not among '$order'"
}
if {$previous($step) eq ""} {
  set input $base/6_final.odb
} else {
  set input $results/6_0_eco_$previous($step).odb
}
if {![file readable $input]} {
  error "ULCL ECO: $input is missing"
}
set output $results/6_0_eco_$step.odb

source_env_var_if_exists PLATFORM_TCL
if {$step in {clock setup fix}} {
  set corner slow
  set libs $::env(SLOW_LIB_FILES)
} else {
  set corner fast
  set libs $::env(FAST_LIB_FILES)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $input
set block [ord::get_db_block]

proc ulcl_eco_report {when} {
  puts "ULCL ECO $::step ($::corner corner, $::mode): $when, worst hold [format %.1f [worst_slack -min]] ps,\
    worst setup [format %.1f [worst_slack -max]] ps, [llength [$::block getInsts]] instances"
}

# ---------------------------------------------------------------------------
# Routing step
if {[info exists routes($step)]} {
  set mode none
  # Unroute the nets that the repair steps listed as beside a changed cell
  set listed 0
  set cut 0
  foreach before $routes($step) {
    set f [open $results/6_0_eco_${before}_neighbour_nets.txt]
    foreach name [split [string trim [read $f]] \n] {
      if {$name eq ""} {
        continue
      }
      incr listed
      set net [$block findNet $name]
      if {$net ne "NULL" && [set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cut
      }
    }
    close $f
  }
  puts "ULCL ECO route: $listed nets listed beside changed cells, $cut of them unrouted here"
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr unrouted
    }
  }
  puts "ULCL ECO route: $unrouted signal nets without wires"
  # The clock nets that keep their wires stay as they are, and the wide
  # nets' segments show the router their drawn width (flow/clock_wires.tcl)
  source $::env(ULCL_FLOW_DIR)/clock_wires.tcl
  ulcl_fix_clock_wires $block
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  ulcl_check_clock_wires $block $::env(REPORTS_DIR)/6_0_eco_${step}_clock_wires.txt
  ulcl_wide_spacing $block $::env(REPORTS_DIR)/6_0_eco_${step}_wide_spacing.txt
  ulcl_restore_wide_wires $block
  if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
  }
  global_connect
  check_placement
  orfs_write_db $results/6_1_fill.odb
  file copy -force $base/$base_sdc $results/6_1_fill.sdc
  exit
}

# ---------------------------------------------------------------------------
# Repair steps
# Wire resistance and capacitance per layer, for the repairs' buffering
source $::env(SET_RC_TCL)
source $::env(ULCL_FLOW_DIR)/route_congestion.tcl

foreach pattern $::env(DONT_USE_CELLS) {
  set cells [get_lib_cells -quiet */$pattern]
  if {[llength $cells]} {
    set_dont_use $cells
  }
}
# The hold cells only where hold is repaired: in trial eco-2 the setup step's
# repair_design drove long wires with HB1xp67 (0.51 ns of slew)
if {$step in {hold_func hold_shift}} {
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
}

# Extracted parasitics, leaving out every net without its routed wire
global_route -start_incremental
set spef $base/6_final.spef
set drop {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
    lappend drop [$net getName]
  }
}
if {[llength $drop]} {
  set list [file join $results 6_0_eco_${step}_unrouted.txt]
  set f [open $list w]
  puts $f [join $drop \n]
  close $f
  set spef [file join $results 6_0_eco_${step}.spef]
  exec -ignorestderr $::env(ULCL_FLOW_DIR)/spef_drop.awk $list $base/6_final.spef > $spef
}
read_spef $spef
puts "ULCL ECO $step: [llength $drop] nets without wires left out of the extraction"

# Constraints, read after the extraction: the port budgets count from the
# register nearest the mean clock arrival, which the constraints find when
# they are read (at_mean_arrival). Read before the extraction, and from the
# flow's written 6_final.sdc, whose reference pin the flow chose at an
# earlier stage, the ECO of run release-1.6a timed the input ports at FF from
# a register 15.4 ps later than the one that sign-off finds on the final
# database, and sign-off read -3.7 ps of hold at scan_in[10] where the ECO's
# hold step had left every endpoint at 15 ps or more.
# Hold in func reads the flow's SDC with scan_en free, since with scan_en
# held low OpenSTA drops the scan input's hold check, which sign-off times
# in func (trial eco-2 left the scan hop into u_extract.key_s4[38] at
# -80.0 ps); setup reads the sign-off's func SDC, so that the scan enable's
# paths into the clock gates' SE pins are not repaired. The shift constraints
# leave scan_en free too, at 10 ns, so hold_shift repairs the scan enable's
# paths as sign-off times them in shift.
set ::clock_tree_built 1
if {$step eq "hold_shift"} {
  set mode shift
  read_sdc $::env(ULCL_FLOW_DIR)/ulcl_shift.sdc
} elseif {$step eq "hold_func"} {
  set mode "func, scan_en free"
  read_sdc $::env(ULCL_FLOW_DIR)/ulcl.sdc
} else {
  set mode func
  read_sdc $::env(ULCL_FLOW_DIR)/ulcl_func.sdc
}
set_propagated_clock [all_clocks]
ulcl_eco_report before

# The point of a list farthest from a point, by Manhattan distance
proc ulcl_far {from points} {
  set best -1
  set at 0
  set i 0
  foreach p $points {
    set d [expr {abs([lindex $p 0] - [lindex $from 0]) + abs([lindex $p 1] - [lindex $from 1])}]
    if {$d > $best} {
      set best $d
      set at $i
    }
    incr i
  }
  return [lindex $points $at]
}

# Split each clock leaf whose farthest register clock pin is over $limit ps of
# slew: its sinks form two groups (2-means on their places, seeded with the
# sink farthest from the leaf buffer and the sink farthest from that one), and
# the group whose centre lies farther from the buffer moves to a copy of the
# buffer, placed at that centre and fed from the buffer's own input net. The
# copy adds no stage; both halves see less load and shorter wire.
proc ulcl_split_leaves {limit} {
  set block $::block
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      set name [get_full_name [get_nets -of_objects $pin]]
      if {![dict exists $leaves $name] || [dict get $leaves $name] < $slew} {
        dict set leaves $name $slew
      }
    }
  }
  puts "ULCL ECO fix: [dict size $leaves] clock leaves with a register clock pin over $limit ps"
  dict for {name slew} $leaves {
    set net [$block findNet $name]
    set drivers {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        lappend sinks $iterm
      }
    }
    set buffer [lindex $drivers 0]
    if {[llength $drivers] != 1 || [$net getBTermCount] || [llength $sinks] < 2
        || [$buffer getMTerm] ne [[[$buffer getInst] getMaster] findMTerm Y]
        || [[[$buffer getInst] getMaster] findMTerm A] eq "NULL"} {
      error "ULCL ECO fix: clock leaf $name is not a buffer's net with two or more sinks"
    }
    set inst [$buffer getInst]
    set box [$inst getBBox]
    set bx [expr {([$box xMin] + [$box xMax]) / 2}]
    set by [expr {([$box yMin] + [$box yMax]) / 2}]
    set xy {}
    foreach iterm $sinks {
      set b [[$iterm getInst] getBBox]
      lappend xy [list [expr {([$b xMin] + [$b xMax]) / 2}] [expr {([$b yMin] + [$b yMax]) / 2}]]
    }
    set ca [ulcl_far [list $bx $by] $xy]
    set cb [ulcl_far $ca $xy]
    for {set round 0} {$round < 20} {incr round} {
      set ga {}
      set gb {}
      set i 0
      foreach p $xy {
        set da [expr {abs([lindex $p 0] - [lindex $ca 0]) + abs([lindex $p 1] - [lindex $ca 1])}]
        set db [expr {abs([lindex $p 0] - [lindex $cb 0]) + abs([lindex $p 1] - [lindex $cb 1])}]
        if {$da < $db} {
          lappend ga $i
        } else {
          lappend gb $i
        }
        incr i
      }
      if {![llength $ga] || ![llength $gb]} {
        error "ULCL ECO fix: clock leaf $name did not split in two groups"
      }
      foreach g {a b} {
        set sx 0
        set sy 0
        foreach i [set g$g] {
          set sx [expr {$sx + [lindex $xy $i 0]}]
          set sy [expr {$sy + [lindex $xy $i 1]}]
        }
        set c$g [list [expr {$sx / [llength [set g$g]]}] [expr {$sy / [llength [set g$g]]}]]
      }
    }
    set da [expr {abs([lindex $ca 0] - $bx) + abs([lindex $ca 1] - $by)}]
    set db [expr {abs([lindex $cb 0] - $bx) + abs([lindex $cb 1] - $by)}]
    if {$da > $db} {
      set move $ga
      set at $ca
    } else {
      set move $gb
      set at $cb
    }
    set master [$inst getMaster]
    set copy [odb::dbInst_create $block $master "[$inst getName]_split"]
    $copy setLocation [expr {[lindex $at 0] - [$master getWidth] / 2}] [expr {[lindex $at 1] - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block "${name}_split"]
    $leaf setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $leaf
    foreach i $move {
      set iterm [lindex $sinks $i]
      $iterm disconnect
      $iterm connect $leaf
    }
    puts "ULCL ECO fix: clock leaf $name ([$master getName], [llength $sinks] sinks, worst [format %.1f $slew] ps):\
      [llength $move] sinks moved to [$copy getName] at ([format %.1f [expr {[lindex $at 0] / 1000.0}]], [format %.1f [expr {[lindex $at 1] / 1000.0}]]) um"
  }
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      puts "ULCL ECO fix: after the split [get_full_name $pin] reads [format %.1f $slew] ps (its new nets have no parasitics yet)"
    }
  }
}

# Put a repeater in each signal net with a load pin over $limit ps of slew:
# a BUFx6f halfway between the driver and the centre of those loads, which
# move to the repeater's output. The ECO route takes some nets round crowded
# regions; repair_design judges a net by its Steiner estimate and left the
# 13 pins that sign-off read over 0.32 ns in release-1.1 as they were.
proc ulcl_slew_repeaters {limit} {
  set block $::block
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "ULCL ECO fix: BUFx6f_ASAP7_75t_R not found"
  }
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -format end
  set report [sta::redirect_string_end]
  set loads [dict create]
  set parsed 0
  set flagged 0
  foreach line [split $report \n] {
    if {[string first VIOLATED $line] >= 0} {
      incr flagged
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    incr parsed
    if {[string first / $name] < 0} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      error "ULCL ECO fix: slew report pin '$name' not found"
    }
    if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
      continue
    }
    dict lappend loads [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
  if {$parsed != $flagged} {
    error "ULCL ECO fix: $flagged slew violations reported, $parsed of them parsed"
  }
  puts "ULCL ECO fix: $parsed pins over $limit ps of slew, [dict size $loads] nets with loads over it"
  set n 0
  dict for {name pins} $loads {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "ULCL ECO fix: net $name not found"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "ULCL ECO fix: net $name has no driving cell"
    }
    set box [[$driver getInst] getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    set sx 0
    set sy 0
    set move {}
    foreach iterm [$net getITerms] {
      set pname "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[lsearch -exact $pins [string map {\\ {}} $pname]] < 0 && [lsearch -exact $pins $pname] < 0} {
        continue
      }
      set b [[$iterm getInst] getBBox]
      set sx [expr {$sx + ([$b xMin] + [$b xMax]) / 2}]
      set sy [expr {$sy + ([$b yMin] + [$b yMax]) / 2}]
      lappend move $iterm
    }
    if {[llength $move] != [llength $pins]} {
      error "ULCL ECO fix: net $name: [llength $pins] pins over the slew, [llength $move] found on it"
    }
    set x [expr {($dx + $sx / [llength $move]) / 2}]
    set y [expr {($dy + $sy / [llength $move]) / 2}]
    set rep [odb::dbInst_create $block $master "slew_repeater_$n"]
    $rep setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $rep setPlacementStatus PLACED
    set out [odb::dbNet_create $block "slew_repeater_${n}_net"]
    [$rep findITerm A] connect $net
    [$rep findITerm Y] connect $out
    foreach iterm $move {
      $iterm disconnect
      $iterm connect $out
    }
    puts "ULCL ECO fix: net $name: [llength $move] loads over $limit ps ([join $pins {, }]) moved to [$rep getName] at ([format %.1f [expr {$x / 1000.0}]], [format %.1f [expr {$y / 1000.0}]]) um"
    incr n
  }
  # Back to the Liberty limit (320 ps) for the repairs that follow
  set_max_transition 320 [current_design]
}

# The library cell of the same footprint in SLVT. ASAP7's RVT, LVT and SLVT
# cells of one name share their LEF outline and pin shapes and differ only in
# the threshold implant layers, so a swap between flavours in place keeps
# every wire and its extraction.
proc ulcl_footprint {name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $name {} name
  return $name
}

# Setup by threshold swap, before any change that unroutes a net: for each
# endpoint under $margin ps whose path starts at a register, every RVT or LVT
# cell of the data path from the endpoint back to the launching register's
# output, hold buffers (HB*) apart, takes its SLVT twin in place, and the
# endpoints are read again until none under $margin ps has such a cell left.
# Nothing moves and no net loses its wires, so the slack read here is read on
# the base database's extraction. In fix-1 and fix-2, repair_timing sized the counter path
# u_ingress.hdr_valid_s1 to u_stats.headers_in[31] to +0.4 ps and +10.4 ps
# here, and sign-off read +0.4 ps and -0.3 ps, since the resized cells' nets
# were rerouted after the session and read by their pins alone.
proc ulcl_vt_swap {margin limit} {
  set db [ord::get_db]
  set outputs [dict create]
  foreach pin [all_registers -output_pins] {
    dict set outputs [get_full_name $pin] 1
  }
  set swapped 0
  set paths 0
  set ports 0
  set done 0
  while {!$done} {
    set done 1
    # endpoint names first: a swap invalidates the path ends found before it
    set names {}
    foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
      lappend names [get_full_name [$end pin]]
    }
    foreach to $names {
      # slack now, after the swaps on the paths before this one
      set pin [sta::get_port_pin_error pin $to]
      set end [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
      if {$end eq ""} {
        error "ULCL ECO fix: no path to $to"
      }
      set slack [expr {[$end slack] * 1e12}]
      if {$slack >= $margin} {
        continue
      }
      set pins [[$end path] pins]
      set cells {}
      set start ""
      foreach point [lrange $pins 1 end] {
        set name [get_full_name $point]
        if {[$point is_top_level_port]} {
          set start port
          break
        }
        if {[dict exists $outputs $name]} {
          set start register
          break
        }
        set inst [$::block findInst [get_full_name [$point instance]]]
        if {$inst eq "NULL"} {
          error "ULCL ECO fix: instance of pin $name not found"
        }
        set old [[$inst getMaster] getName]
        # hold buffers keep their threshold: their delay is what hold repair put there
        if {[regexp {_ASAP7_75t_(R|L)$} $old] && ![string match HB* $old] && [lsearch -exact $cells $inst] < 0} {
          lappend cells $inst
        }
      }
      if {$start eq ""} {
        error "ULCL ECO fix: path to $to has no launching register or input port"
      }
      # Input paths keep their cells: their hold at the fast corner rests on
      # the same cells, and this session times only the slow corner
      if {$start eq "port"} {
        incr ports
        continue
      }
      if {[llength $cells] == 0} {
        puts "ULCL ECO fix: $to at [format %.1f $slack] ps has no RVT or LVT cell left on its path"
        continue
      }
      foreach inst $cells {
        set old [[$inst getMaster] getName]
        set new [$db findMaster [ulcl_footprint $old]_ASAP7_75t_SL]
        if {$new eq "NULL"} {
          error "ULCL ECO fix: no SLVT twin of $old"
        }
        if {[$new getWidth] != [[$inst getMaster] getWidth] || [$new getHeight] != [[$inst getMaster] getHeight]} {
          error "ULCL ECO fix: [$new getName] differs from $old in size"
        }
        $inst swapMaster $new
        incr swapped
      }
      incr paths
      set done 0
      set now [expr {[[lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0] slack] * 1e12}]
      puts "ULCL ECO fix: $to at [format %.1f $slack] ps: [llength $cells] cells to SLVT in place, now [format %.1f $now] ps"
      if {$swapped > $limit} {
        error "ULCL ECO fix: over $limit cells swapped to SLVT"
      }
    }
  }
  puts "ULCL ECO fix: $swapped cells on $paths register paths swapped to SLVT in place ($ports input paths under $margin ps left alone),\
    worst setup [format %.1f [worst_slack -max]] ps"
}

# Setup by a stronger launching register, after the threshold swap: a
# register path still under $margin ps that starts at a scan flip-flop of
# drive 1 to 3 takes SDFHx4 in SLVT for its launching register. The flip-flop
# keeps its place in this session, so its nets keep their extraction here;
# the legalization at the end of the step moves it by the 0.32 um of width
# at most, and its nets are routed again. In run release-1.7 the output
# paths from u_rewrite.read_select[0] (SDFHx1 in LVT, 248.6 ps of slew into
# 19.6 fF) read -109.0 ps at SS on the ECO's database and -81.6 ps after the
# threshold swap, and the platform's dont-use list keeps repair_timing off
# every scan flip-flop. SDFHx4 in SLVT at that register alone read them at
# +3.2 ps on the ECO's database.
proc ulcl_launch_upsize {margin limit} {
  set db [ord::get_db]
  set strong [$db findMaster SDFHx4_ASAP7_75t_SL]
  if {$strong eq "NULL"} {
    error "ULCL ECO fix: no SDFHx4_ASAP7_75t_SL"
  }
  set outputs [dict create]
  foreach pin [all_registers -output_pins] {
    dict set outputs [get_full_name $pin] 1
  }
  # endpoint names first: a swap invalidates the path ends found before it
  set names {}
  foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    lappend names [get_full_name [$end pin]]
  }
  set upsized {}
  foreach to $names {
    set pin [sta::get_port_pin_error pin $to]
    set end [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
    if {$end eq ""} {
      error "ULCL ECO fix: no path to $to"
    }
    set slack [expr {[$end slack] * 1e12}]
    if {$slack >= $margin} {
      continue
    }
    set start NULL
    foreach point [lrange [[$end path] pins] 1 end] {
      if {[$point is_top_level_port]} {
        break
      }
      if {[dict exists $outputs [get_full_name $point]]} {
        set start [sta::sta_to_db_inst [$point instance]]
        break
      }
    }
    if {$start eq "NULL"} {
      continue
    }
    set old [[$start getMaster] getName]
    if {![regexp {^SDFHx[123]_ASAP7_75t_(R|L|SL)$} $old]} {
      continue
    }
    $start swapMaster $strong
    lappend upsized $start
    set now [expr {[[lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0] slack] * 1e12}]
    puts "ULCL ECO fix: $to at [format %.1f $slack] ps: launching register [$start getName] from $old to SDFHx4_ASAP7_75t_SL, now [format %.1f $now] ps"
    if {[llength $upsized] > $limit} {
      error "ULCL ECO fix: over $limit launching registers upsized"
    }
  }
  puts "ULCL ECO fix: [llength $upsized] launching registers upsized, worst setup [format %.1f [worst_slack -max]] ps"
}

# Clock balance on the routed extraction: the latency tree is balanced on
# placement estimates, and the routed extraction of run release-1.5 moved its
# branches against them by 7.5 ps (standard deviation, largest 23 ps), which
# left the core clock's sinks spread over 81.2 ps at SS against 80. Here the
# sinks are read on the base database's extraction at SS, and each clock gate
# whose sinks (flip-flops, or one SRAM) all hang below it without another gate
# takes up to $most BUFx4 pads ahead of its CLK pin, where its earliest sink
# comes more than $window ps before the latest core sink: as many pads, at
# $pad ps each, as bring its earliest sink into the window, so long as its
# latest sink stays $guard ps before the latest core sink. Pads sit at the
# gate's CLK pin and are legalized with every other cell held in place.
proc ulcl_clock_sinks {iterm} {
  set net [$iterm getNet]
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set sinks [concat $sinks [ulcl_clock_sinks [$inst findITerm Y]]]
    } else {
      lappend sinks $load
    }
  }
  return $sinks
}

proc ulcl_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "ULCL ECO clock: no timing pin $name"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "ULCL ECO clock: no clock arrival at $name ($arrival)"
  }
  return $arrival
}

proc ulcl_core_sinks {} {
  set list {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    if {$clocks eq "core_clk"} {
      lappend list [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }
  if {[llength $list] < 1000} {
    error "ULCL ECO clock: only [llength $list] core_clk sinks found"
  }
  return $list
}

proc ulcl_clock_pads {window guard pad most} {
  set block $::block
  set sinks [ulcl_core_sinks]
  set arrivals [lmap item $sinks {lindex $item 1}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  puts [format "ULCL ECO clock: %d core_clk sinks from %.1f to %.1f ps at SS, spread %.1f ps" \
    [llength $sinks] $earliest $latest [expr {$latest - $earliest}]]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "ULCL ECO clock: no BUFx4_ASAP7_75t_L"
  }
  set plan {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set loads [ulcl_clock_sinks [$inst findITerm GCLK]]
    if {![llength $loads]} {
      continue
    }
    set nested 0
    set times {}
    foreach load $loads {
      set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
      set pin [get_pins -quiet $name]
      set clocks {}
      foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
      }
      if {[string match ICG* [[[$load getInst] getMaster] getName]] || $clocks ne "core_clk"} {
        set nested 1
        break
      }
      lappend times [ulcl_arrival $load]
    }
    if {$nested} {
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    if {$low >= $latest - $window} {
      continue
    }
    set count [expr {min($most, int(ceil(($latest - $window - $low) / $pad)))}]
    while {$count > 0 && $high + $count * $pad > $latest - $guard} {
      incr count -1
    }
    if {$count > 0} {
      lappend plan [list $inst $count $low $high [llength $times]]
    }
  }
  set pads 0
  set cells {}
  foreach item $plan {
    lassign $item inst count low high size
    set clk [$inst findITerm CLK]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    for {set index 0} {$index < $count} {incr index} {
      set cell [odb::dbInst_create $block $master "clk_eco_pad_[incr pads]"]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set net [odb::dbNet_create $block "[$cell getName]_net"]
      $net setSigType CLOCK
      set feed [$clk getNet]
      $clk disconnect
      [$cell findITerm A] connect $feed
      [$cell findITerm Y] connect $net
      $clk connect $net
      lappend cells $cell
    }
    $inst setDoNotTouch $touch
    puts [format "ULCL ECO clock: %-45s %4d sinks %.1f to %.1f ps, %d pad(s)" [$inst getName] $size $low $high $count]
  }
  # Supplies first: global_connect leaves a dont-touch cell alone, and in
  # run release-1.6a the pads, marked before it, reached sign-off with their
  # VDD and VSS pins on no net (grid check)
  global_connect
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "ULCL ECO clock: [$cell getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
    $cell setDoNotTouch 1
  }
  puts "ULCL ECO clock: $pads pads ahead of [llength $plan] clock gates, supplies connected"
  return $pads
}

proc ulcl_clock_spread {when} {
  set arrivals [lmap item [ulcl_core_sinks] {lindex $item 1}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  puts [format "ULCL ECO clock: %s, core_clk sinks from %.1f to %.1f ps at SS, spread %.1f ps" \
    $when $earliest $latest [expr {$latest - $earliest}]]
}

# Every instance's place and master, every net's pins
array set place {}
array set master {}
foreach inst [$block getInsts] {
  set place([$inst getName]) [$inst getLocation]
  set master([$inst getName]) [[$inst getMaster] getName]
}
array set pins {}
foreach net [$block getNets] {
  set list {}
  foreach iterm [$net getITerms] {
    lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set pins([$net getName]) [lsort $list]
}

# The nets whose driver (a cell's output or an input port) has under
# $limit ps of setup slack in this session, written one a line to $file with
# the slack: the nets that the hold steps after the fix step leave alone
proc ulcl_setup_guard {limit file} {
  set rows {}
  set timed 0
  set untimed 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin ""
    set iterm [$net getFirstOutput]
    if {$iterm ne "NULL" && $iterm ne ""} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    } else {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set pin [get_ports -quiet [$bterm getName]]
        }
      }
    }
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      if {$slack in {INF inf Inf}} {
        incr untimed
        continue
      }
      error "ULCL ECO fix: setup slack '$slack' of [get_full_name $pin] not understood"
    }
    incr timed
    if {$slack < $limit} {
      lappend rows [list [$net getName] $slack]
    }
  }
  if {$timed == 0} {
    error "ULCL ECO fix: no net driver has a setup slack"
  }
  set f [open $file w]
  foreach row $rows {
    puts $f "[lindex $row 0] [format %.1f [lindex $row 1]]"
  }
  close $f
  puts "ULCL ECO fix: [llength $rows] of $timed timed nets under $limit ps of setup slack at SS ($untimed untimed), listed for the hold steps"
}

# The nets listed by ulcl_setup_guard, marked dont_touch for hold repair
proc ulcl_guard_nets {file} {
  if {![file readable $file]} {
    error "ULCL ECO $::step: $file is missing"
  }
  set f [open $file]
  set names {}
  foreach line [split [read $f] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "ULCL ECO $::step: line '$line' of $file not understood"
    }
    lappend names [lindex $line 0]
  }
  close $f
  set nets {}
  foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      error "ULCL ECO $::step: guarded net $name not found"
    }
    lappend nets $net
  }
  if {[llength $nets]} {
    set_dont_touch $nets
  }
  puts "ULCL ECO $::step: [llength $nets] nets under the setup guard at SS kept from hold repair"
  return $nets
}

remove_fillers
if {$step eq "clock"} {
  ulcl_clock_pads 70.0 8.0 33.0 2
  ulcl_clock_spread "after the pads (their nets without parasitics)"
} elseif {$step eq "fix"} {
  ulcl_vt_swap 20.0 200
  ulcl_launch_upsize 10.0 40
  ulcl_split_leaves 55.0
  ulcl_slew_repeaters 300
  repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 1000 -verbose
  # With a margin of 10 ps the session read +10.4 ps after repair, and
  # sign-off read +0.4 ps (run fix-1) and -0.3 ps (fix-2) on the same counter
  # path, since the nets of the cells that repair changes are rerouted and
  # read here by their pins alone. A margin of 30 ps (commit af7b5a9) read
  # +30.2 ps here and -1.5 ps after its route (OpenSTA on the flow's
  # extraction), with 33 cells resized where 10 ps resized 3, so the margin
  # stays at 10 ps. The threshold swap before it leaves repair_timing little
  # to do on register paths: on release-1.1's ECO database it swapped 46 cells on
  # 8 paths and read u_stats.headers_in[31] at +28.3 ps (was -9.5 ps), and
  # repair_timing then resized one cell.
  # A pin swap, a new buffer, a clone or a removed buffer leaves nets
  # without wires, which this session reads by their pins alone, so
  # repair_timing credits the move with the wire's delay: in run
  # release-1.6c a pin swap on _113651_ moved the counter path to
  # u_stats.headers_in[31] from -7.3 to +13.0 ps here, and sign-off read
  # -2.3 ps. Sizing alone (run release-1.6d, with hold steps after this one)
  # read +7.4 ps here, and that run's sign-off missed by 51.5 ps after a hold
  # buffer on the same path, so the moves stay as in release-1.6c.
  # Sizing only: a pin swap, a new buffer, a clone or a removed buffer
  # leaves nets without wires, which this session reads by their pins alone,
  # so repair_timing credits the move with the wire's delay. In run
  # release-1.6c a pin swap on _113651_ moved the counter path to
  # u_stats.headers_in[31] from -7.3 to +13.0 ps here, and sign-off read
  # -2.3 ps. A resized cell keeps its nets' extraction in this session; in
  # run release-1.6d sizing alone upsized 8 cells on that path and read
  # +7.4 ps.
  repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -verbose
  ulcl_setup_guard $::env(ULCL_ECO_SETUP_GUARD) $results/6_0_eco_fix_setup_guard.txt
} elseif {$step eq "setup"} {
  # Slew, capacitance and fanout to the Liberty limits with margin; long wires
  # are left alone (every routed net is within the die's 428 um).
  repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 1000 -verbose
  repair_timing -setup -setup_margin 20 -skip_last_gasp -verbose
} else {
  # After the fix step, the nets on paths under the guard of setup slack at
  # SS are kept from hold repair: it times FF alone, and puts its buffer at
  # the first net of the failing path counted from the launch point whose
  # loads miss hold; a net marked dont_touch is passed over, so the buffer
  # goes on a later net of the path that has the slack for it. In run
  # release-1.6d the hold step put an HB2xp67 (69 ps at SS) on the output of
  # u_ingress.hdr_valid_s1, ahead of the counter path to
  # u_stats.headers_in[31] (+7.4 ps at SS), and sign-off read -51.5 ps.
  set guarded {}
  if {"fix" in [lrange $order 0 [expr {[lsearch -exact $order $step] - 1}]]} {
    set guarded [ulcl_guard_nets $results/6_0_eco_fix_setup_guard.txt]
  }
  repair_timing -hold -hold_margin $::env(ULCL_ECO_HOLD_MARGIN) -verbose
  if {[llength $guarded]} {
    unset_dont_touch $guarded
  }
}

# Legalize only new and resized cells: every other cell is locked while
# detailed placement runs. In route-3, legalizing with all cells free moved
# 5,489 of them, and detailed routing then stopped with DRT-1231 on pins that
# had lost their access point.
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists place($name)] && [ulcl_footprint $master($name)] eq [ulcl_footprint [[$inst getMaster] getName]]
      && $place($name) eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
puts "ULCL ECO $step: [llength $fixed] cells held in place while new and resized ones were legalized"

# Unroute every net with a new, lost or moved pin or a new, resized or moved
# cell, and list for the route step every other net of a cell beside one. In
# run route-3 the ECO's detailed route stopped with DRT-1231 on
# u_ingress.beat0[103]/D, a pin of an untouched net whose access a
# neighbouring new cell had taken, after rerouting only the nets with changed
# pins.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists place($name)] || $place($name) ne [$inst getLocation]
      || [ulcl_footprint $master($name)] ne [ulcl_footprint [[$inst getMaster] getName]]} {
    lappend touched $inst
  }
}
set margin [ord::microns_to_dbu 1.0]
set bin [ord::microns_to_dbu 10.0]
array set bins {}
foreach inst $touched {
  set box [$inst getBBox]
  for {set bx [expr {([$box xMin] - $margin) / $bin}]} {$bx <= ([$box xMax] + $margin) / $bin} {incr bx} {
    for {set by [expr {([$box yMin] - $margin) / $bin}]} {$by <= ([$box yMax] + $margin) / $bin} {incr by} {
      lappend bins($bx,$by) $box
    }
  }
}
array set neighbour {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set found 0
  for {set bx [expr {[$box xMin] / $bin}]} {!$found && $bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {!$found && $by <= [$box yMax] / $bin} {incr by} {
      if {![info exists bins($bx,$by)]} {
        continue
      }
      foreach other $bins($bx,$by) {
        if {[$box xMax] + $margin >= [$other xMin] && [$box xMin] - $margin <= [$other xMax]
            && [$box yMax] + $margin >= [$other yMin] && [$box yMin] - $margin <= [$other yMax]} {
          set neighbour([$inst getName]) 1
          set found 1
          break
        }
      }
    }
  }
}
puts "ULCL ECO $step: [llength $touched] new, resized or moved cells, [array size neighbour] cells beside them or among them"
set changed 0
set beside {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set list {}
  set own 0
  set near 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set iname [$inst getName]
    lappend list "$iname/[[$iterm getMTerm] getName]"
    if {![info exists place($iname)] || $place($iname) ne [$inst getLocation]
        || [ulcl_footprint $master($iname)] ne [ulcl_footprint [[$inst getMaster] getName]]} {
      set own 1
    } elseif {[info exists neighbour($iname)]} {
      set near 1
    }
  }
  if {$own || ![info exists pins($name)] || $pins($name) ne [lsort $list]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr changed
    }
  } elseif {$near && [$net getWire] ne "NULL" && [$net getSigType] ne "CLOCK"} {
    # Clock nets beside a changed cell keep their wires: in run release-1.6b
    # the repair steps listed 852 of them, the column spines among them, and
    # their new routes moved the capture clocks of input paths at FF by up
    # to 28 ps after the hold step had judged them
    lappend beside $name
  }
}
set f [open $results/6_0_eco_${step}_neighbour_nets.txt w]
puts $f [join $beside \n]
close $f
puts "ULCL ECO $step: [llength $beside] nets beside changed cells listed for the route step"
puts "ULCL ECO $step: $changed more nets unrouted"
global_route -end_incremental
ulcl_eco_report "after (changed nets without parasitics)"
orfs_write_db $output
