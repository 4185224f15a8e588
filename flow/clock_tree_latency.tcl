# Clock tree

# Estimate clock wires on M6, where the tree above the leaves is routed
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Move each macro's clock gate beside the macro's clock pin
set step [ord::microns_to_dbu 4.0]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL"} { error "ULCL clock tree: macro [$inst getName] has no clk pin" }
  set net [$pin getNet]
  set gate NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { set gate [$iterm getInst] }
  }
  if {$gate eq "NULL"} { error "ULCL clock tree: no clock gate drives [$inst getName]/clk" }
  lassign [$pin getAvgXY] found x y
  set box [$inst getBBox]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set x [expr {[$box xMin] - $step - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $step}]
  }
  $gate setLocation $x $y
  incr moved
}
puts "ULCL clock tree: $moved macro clock gates moved beside their clock pins"

# Hide the generated clocks from the tree builder, so that the divider's gate is
# balanced as one more gate of core_clk. The post-tree script reads the SDC again.
foreach name {ctl_clk ctl_clk_out} {
  delete_generated_clock [get_clocks $name]
}

# Cells of the designed tree
set ::ulcl_tree_cells {}
set ::ulcl_tree_count 0

# Macro outlines, and the same with their halos, which no tree cell may land in
set ::ulcl_macro_boxes {}
set ::ulcl_keepouts {}
set halo [ord::microns_to_dbu [expr {$::env(MACRO_ROWS_HALO_X) + 1.0}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::ulcl_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend ::ulcl_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Move a point that falls on a macro to the nearest side of its keep-out
proc ulcl_clear_point {x y} {
  set core [[ord::get_db_block] getCoreArea]
  foreach box $::ulcl_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves {}
      if {$x0 > [$core xMin]} { lappend moves [list [expr {$x - $x0}] $x0 $y] }
      if {$x1 < [$core xMax]} { lappend moves [list [expr {$x1 - $x}] $x1 $y] }
      if {$y0 > [$core yMin]} { lappend moves [list [expr {$y - $y0}] $x $y0] }
      if {$y1 < [$core yMax]} { lappend moves [list [expr {$y1 - $y}] $x $y1] }
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc ulcl_tree_cell {master name x y} {
  set block [ord::get_db_block]
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} { error "ULCL clock tree: no master $master" }
  lassign [ulcl_clear_point $x $y] x y
  set inst [odb::dbInst_create $block $lib_master $name]
  if {$inst eq "NULL"} { error "ULCL clock tree: cannot create $name" }
  set x [expr {int($x - [$lib_master getWidth] / 2)}]
  set y [expr {int($y - [$lib_master getHeight] / 2)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::ulcl_tree_cells $inst
  return $inst
}

proc ulcl_tree_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "ULCL clock tree: cannot create net $name" }
  $net setSigType CLOCK
  return $net
}

# Split points {object x y} into k groups of nearly equal size, cutting the
# longer side of each group's box at the matching rank
proc ulcl_split {points k} {
  set n [llength $points]
  if {$k <= 1 || $n <= 1} { return [list $points] }
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set low [expr {$k / 2}]
  set cut [expr {int(round($n * double($low) / $k))}]
  set cut [expr {max(1, min($n - 1, $cut))}]
  return [concat [ulcl_split [lrange $sorted 0 [expr {$cut - 1}]] $low] \
                 [ulcl_split [lrange $sorted $cut end] [expr {$k - $low}]]]
}

# Split again every group whose box is wider and taller than span together,
# so that no buffer drives a far-flung group, and every group whose box
# overlaps a macro, since its net would have to cross the macro
proc ulcl_limit {groups span} {
  if {$span <= 0} { return $groups }
  set result {}
  foreach group $groups {
    set xs [lmap p $group {lindex $p 1}]
    set ys [lmap p $group {lindex $p 2}]
    set size [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set blocked 0
    foreach box $::ulcl_macro_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < [tcl::mathfunc::max {*}$xs] && $bx1 > [tcl::mathfunc::min {*}$xs] &&
          $by0 < [tcl::mathfunc::max {*}$ys] && $by1 > [tcl::mathfunc::min {*}$ys]} {
        set blocked 1
      }
    }
    if {($size > $span || $blocked) && [llength $group] > 1} {
      lappend result {*}[ulcl_limit [ulcl_split $group 2] $span]
    } else {
      lappend result $group
    }
  }
  return $result
}

proc ulcl_centroid {points} {
  set sx 0.0
  set sy 0.0
  foreach p $points {
    set sx [expr {$sx + [lindex $p 1]}]
    set sy [expr {$sy + [lindex $p 2]}]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

proc ulcl_iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $iterm $x $y]
}

# Connect a load to a tree net, with a repeater every 90 um (or the given
# distance) from the net's driver at (x, y), since longer clock wires lose
# their edge
proc ulcl_connect {net x y iterm name {distance 90}} {
  lassign [ulcl_iterm_point $iterm] pin load_x load_y
  set length [expr {(abs($load_x - $x) + abs($load_y - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set repeaters [expr {int($length / $distance)}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set fraction [expr {double($index) / ($repeaters + 1)}]
    set cell_name "${name}_rep$index"
    set repeater [ulcl_tree_cell BUFx16f_ASAP7_75t_SL $cell_name \
      [expr {$x + $fraction * ($load_x - $x)}] [expr {$y + $fraction * ($load_y - $y)}]]
    [$repeater findITerm A] connect $net
    set net [ulcl_tree_net "${cell_name}_net"]
    [$repeater findITerm Y] connect $net
  }
  $iterm connect $net
}

# Build the levels of one branch below its root net. Each level groups the
# loads of the level below under one buffer at their centroid, the leaves at
# most leaf_fanout sinks each, and the level next to the root top_count buffers.
proc ulcl_branch {name root_net root_x root_y sinks levels leaf_fanout top_count masters spans} {
  set n [llength $sinks]
  set leaves [expr {max(1, int(ceil(double($n) / $leaf_fanout)))}]
  set top [expr {min($top_count, $leaves)}]
  set counts {}
  for {set level 1} {$level <= $levels} {incr level} {
    if {$levels == 1} {
      set count $leaves
    } else {
      set count [expr {int(round($leaves * pow(double($top) / $leaves, double($level - 1) / ($levels - 1))))}]
    }
    lappend counts [expr {max(1, $count)}]
  }
  set loads [lmap iterm $sinks {ulcl_iterm_point $iterm}]
  for {set level 1} {$level <= $levels} {incr level} {
    set master [lindex $masters [expr {min($level, [llength $masters]) - 1}]]
    set span [ord::microns_to_dbu [lindex $spans [expr {min($level, [llength $spans]) - 1}]]]
    set groups [ulcl_limit [ulcl_split $loads [lindex $counts [expr {$level - 1}]]] $span]

    # Add a middle level where the macros split the leaves into more than fourteen
    if {$level == 1 && $levels == 1 && [llength $groups] > 14} {
      set levels 2
      lappend counts [expr {int(ceil([llength $groups] / 6.0))}]
    }
    set next {}
    set index 0
    foreach group $groups {
      if {[llength $group] == 0} continue
      lassign [ulcl_centroid $group] x y
      set cell_name "clk_${name}_l${level}_$index"
      set buffer [ulcl_tree_cell $master $cell_name $x $y]
      set net [ulcl_tree_net "${cell_name}_net"]
      [$buffer findITerm Y] connect $net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        ulcl_connect $net $x $y $iterm "${cell_name}_[incr ::ulcl_tree_count]"
      }
      lappend next [ulcl_iterm_point [$buffer findITerm A]]
      incr index
    }
    set loads $next
  }
  if {$root_net ne ""} {
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      ulcl_connect $root_net $root_x $root_y $iterm "clk_${name}_[incr ::ulcl_tree_count]"
    }
  }
  puts "ULCL clock tree: branch $name, $n sinks, [llength $counts] levels of [join $counts {, }] buffers, [llength $groups] at the top"
  return $loads
}

# Sort the loads of the clock port
set port_net [[$block findBTerm core_clk] getNet]
set ungated {}
set group_gates {}
set macro_gates {}
set forward_gate NULL
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} {
    lappend ungated $iterm
    continue
  }
  set kind flops
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    set load_master [[$load getInst] getMaster]
    if {[$load_master isBlock]} {
      set kind macro
    } elseif {![string match SDF* [$load_master getName]]} {
      set kind forward
    }
  }
  switch $kind {
    macro { lappend macro_gates $inst }
    forward { set forward_gate $inst }
    default { lappend group_gates $inst }
  }
}
if {$forward_gate eq "NULL" || [llength $macro_gates] != 23} {
  error "ULCL clock tree: expected the forwarding gate and 23 macro gates"
}
puts "ULCL clock tree: [llength $ungated] ungated sinks, [llength $group_gates] group gates, [llength $macro_gates] macro gates"

# Tiles: four columns by four rows of the core, each with a node buffer
set core [$block getCoreArea]
set ::ulcl_columns 4
set ::ulcl_rows 4
set ::ulcl_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
proc ulcl_tile {x y} {
  lassign $::ulcl_core x0 y0 x1 y1
  set column [expr {int(double($x - $x0) / ($x1 - $x0) * $::ulcl_columns)}]
  set row [expr {int(double($y - $y0) / ($y1 - $y0) * $::ulcl_rows)}]
  set column [expr {max(0, min($::ulcl_columns - 1, $column))}]
  set row [expr {max(0, min($::ulcl_rows - 1, $row))}]
  return [expr {$row * $::ulcl_columns + $column}]
}

# Root buffer at the clock pin
# Every tree buffer is SLVT. In the earlier tree, SLVT buffers and a longer
# repeater spacing together took about 70 ps off the latest sink (trial tree-7).
set box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
set port_y [expr {[$box yMax] + 2 * $dbu}]
set root [ulcl_tree_cell BUFx24_ASAP7_75t_SL clk_trunk_root $port_x $port_y]
foreach iterm [$port_net getITerms] { $iterm disconnect }
[$root findITerm A] connect $port_net
set root_net [ulcl_tree_net clk_trunk_root_net]
[$root findITerm Y] connect $root_net

# Count the keep-outs that a horizontal wire at height y crosses between x0 and x1
proc ulcl_crossings {x0 x1 y} {
  set low [expr {min($x0, $x1)}]
  set high [expr {max($x0, $x1)}]
  set count 0
  foreach box $::ulcl_keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$y > $by0 && $y < $by1 && $bx0 < $high && $bx1 > $low} { incr count }
  }
  return $count
}

# Band: the height nearest the core's centre at which a horizontal wire
# between the outer tile columns crosses no macro. Only M6 crosses a macro
# from west to east, and the router took a wire that ran through the trie row
# round the row (22 ps late at global route, trial tree-15). The column spines
# cross macros on M7, which the signals leave nearly free.
lassign $::ulcl_core x0 y0 x1 y1
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
set left_x [expr {$x0 + $width / 8}]
set right_x [expr {$x0 + 7 * $width / 8}]
set centre_x [expr {($x0 + $x1) / 2}]
set centre_y {}
set step [ord::microns_to_dbu 1.0]
for {set offset 0} {$offset < $height / 2} {incr offset $step} {
  foreach y [list [expr {($y0 + $y1) / 2 - $offset}] [expr {($y0 + $y1) / 2 + $offset}]] {
    if {$centre_y eq "" && [ulcl_crossings $left_x $right_x $y] == 0} {
      set centre_y $y
    }
  }
  if {$centre_y ne ""} break
}
if {$centre_y eq ""} {
  error "ULCL clock tree: no height where the band crosses no macro"
}
puts [format "ULCL clock tree: band at y %.1f um" [ord::dbu_to_microns $centre_y]]

# Band buffers on the pin's column, one for each half of the band
set band [dict create]
foreach side {west east} {
  set buffer [ulcl_tree_cell BUFx24_ASAP7_75t_SL clk_band_$side $port_x $centre_y]
  ulcl_connect $root_net $port_x $port_y [$buffer findITerm A] clk_trunk_$side 200
  set net [ulcl_tree_net clk_band_${side}_net]
  [$buffer findITerm Y] connect $net
  dict set band $side $net
}

# Column buffers on the band in the middle of each tile column, and a node
# buffer in the middle of each tile above and below them
set quarter [expr {$width / 4}]
set nodes {}
for {set column 0} {$column < 4} {incr column} {
  set column_x [expr {$x0 + $width / 8 + $column * $quarter}]
  set band_net [dict get $band [expr {$column_x < $port_x ? "west" : "east"}]]
  set name "clk_column_$column"
  set buffer [ulcl_tree_cell BUFx24_ASAP7_75t_SL $name $column_x $centre_y]
  ulcl_connect $band_net $port_x $centre_y [$buffer findITerm A] $name 200
  set column_net [ulcl_tree_net "${name}_net"]
  [$buffer findITerm Y] connect $column_net
  lassign [ulcl_iterm_point [$buffer findITerm Y]] pin column_x column_y
  for {set row 0} {$row < 4} {incr row} {
    set name "clk_node_${column}_$row"
    set buffer [ulcl_tree_cell BUFx24_ASAP7_75t_SL $name $column_x [expr {$y0 + (1 + 2 * $row) * $height / 8}]]
    ulcl_connect $column_net $column_x $column_y [$buffer findITerm A] $name 200
    set node_net [ulcl_tree_net "${name}_net"]
    [$buffer findITerm Y] connect $node_net
    lassign [ulcl_iterm_point [$buffer findITerm Y]] pin node_x node_y
    lappend nodes [list $node_net $node_x $node_y]
  }
}
puts "ULCL clock tree: [llength $nodes] tile nodes below four column buffers"

# Loads of each region's tap: the clock inputs of the branch roots
set ::ulcl_tap_loads [dict create]
proc ulcl_tap_load {tile iterm name} {
  dict lappend ::ulcl_tap_loads $tile [list $iterm $name]
}

# Macro channel of a point: the nearest keep-outs level with it on either
# side, among those that reach into its tile. Tiles in the trie row hold logic
# in several channels between macros, and only M6 crosses a macro from west to
# east; one tap net across them was routed round the row's end, 55 ps late
# (trial tree-12).
proc ulcl_channel {x y} {
  lassign $::ulcl_core x0 y0 x1 y1
  set width [expr {double($x1 - $x0) / $::ulcl_columns}]
  set column [expr {[ulcl_tile $x $y] % $::ulcl_columns}]
  set left [expr {$x0 + $column * $width}]
  set right [expr {$left + $width}]
  set west -
  set east -
  set west_x {}
  set east_x {}
  set index 0
  foreach box $::ulcl_keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$y >= $by0 && $y <= $by1 && $bx1 > $left && $bx0 < $right} {
      set middle [expr {($bx0 + $bx1) / 2}]
      if {$middle < $x && ($west_x eq "" || $middle > $west_x)} {
        set west $index
        set west_x $middle
      } elseif {$middle >= $x && ($east_x eq "" || $middle < $east_x)} {
        set east $index
        set east_x $middle
      }
    }
    incr index
  }
  return "$west|$east"
}

# Regions: each tile cut at its macro channels, with every channel of fewer
# than 100 flip-flops joined as a whole to the nearest larger channel of its
# tile, and a tile without one kept whole. Each gate clone, ungated branch and
# tap serves one region, so that no tap net has to cross a macro to reach most
# of its loads. On the release-1.0 placement this took the global-route
# estimate of the flip-flops' clock skew from 147.5 to 54.2 ps at SS (trials
# tree-12 and tree-14).
set ::ulcl_region_size 100
set raw [dict create]
set sink_pins $ungated
foreach gate $group_gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} { lappend sink_pins $iterm }
  }
}
foreach iterm $sink_pins {
  lassign [ulcl_iterm_point $iterm] pin x y
  set key "[ulcl_tile $x $y]/[ulcl_channel $x $y]"
  if {[dict exists $raw $key]} {
    lassign [dict get $raw $key] count sx sy
  } else {
    lassign {0 0.0 0.0} count sx sy
  }
  dict set raw $key [list [incr count] [expr {$sx + $x}] [expr {$sy + $y}]]
}
set ::ulcl_raw $raw
set ::ulcl_majors [dict create]
foreach key [lsort [dict keys $raw]] {
  lassign [dict get $raw $key] count sx sy
  if {$count >= $::ulcl_region_size} {
    set tile [lindex [split $key /] 0]
    dict lappend ::ulcl_majors $tile [list $key [expr {$sx / $count}] [expr {$sy / $count}]]
  }
}

# Join a smaller channel as a whole to the major channel nearest its centroid
proc ulcl_region {x y} {
  set tile [ulcl_tile $x $y]
  if {![dict exists $::ulcl_majors $tile]} {
    return "${tile}c0"
  }
  set key "$tile/[ulcl_channel $x $y]"
  if {[dict exists $::ulcl_raw $key]} {
    lassign [dict get $::ulcl_raw $key] count sx sy
    set x [expr {$sx / $count}]
    set y [expr {$sy / $count}]
  }
  set best {}
  set index 0
  foreach major [dict get $::ulcl_majors $tile] {
    lassign $major major_key mx my
    if {$major_key eq $key} {
      return "${tile}c$index"
    }
    set distance [expr {abs($mx - $x) + abs($my - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $index]
    }
    incr index
  }
  return "${tile}c[lindex $best 1]"
}

# Report the channels and the region that each joins
foreach key [lsort -dictionary [dict keys $raw]] {
  lassign [dict get $raw $key] count sx sy
  puts [format "ULCL clock tree: tile/channel %-12s %5d flip-flops at (%.1f, %.1f) um, region %s" $key $count \
    [ord::dbu_to_microns [expr {int($sx / $count)}]] [ord::dbu_to_microns [expr {int($sy / $count)}]] \
    [ulcl_region [expr {$sx / $count}] [expr {$sy / $count}]]]
}
puts "ULCL clock tree: [llength [concat {*}[dict values $::ulcl_majors]]] channels of $::ulcl_region_size or more flip-flops in [dict size $::ulcl_majors] tiles"

# Branch roots, each with its sinks, for balancing
set branch_roots {}

# One leaf level for up to eight leaves of 32 flip-flops, two above that
proc ulcl_levels {sinks} {
  return [expr {[llength $sinks] <= 8 * 32 ? 1 : 2}]
}

# Give a branch with a middle level at least four middle buffers, and one for
# every six leaves
proc ulcl_middle_count {sinks} {
  set leaves [expr {int(ceil([llength $sinks] / 32.0))}]
  return [expr {min($leaves, max(4, int(ceil($leaves / 6.0))))}]
}

# Gated flip-flops: one clone of the group gate in each region that holds some
# of its flip-flops, and one more for every 256 of them, at their centroid, so
# that no gate drives a far-flung branch. The original gate serves the region
# with most of them.
set gate_master [$db findMaster ICGx8DC_ASAP7_75t_L]

# Give each gate at most eight leaves, which it drives without a middle level
set ::ulcl_chunk 256
set clones 0
foreach gate $group_gates {
  set gclk [$gate findITerm GCLK]
  set net [$gclk getNet]
  set by_tile [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [ulcl_iterm_point $iterm] pin x y
    dict lappend by_tile [ulcl_region $x $y] $iterm
  }
  regsub {\.u_icg$} [$gate getName] {} name
  regsub -all {(^|_)u_} [string map {. _} $name] {\1} name
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
    [concat {*}[lmap {tile sinks} $by_tile {list $tile [llength $sinks]}]]] 0]
  $gate swapMaster $gate_master
  [$gate findITerm CLK] disconnect
  set chunks {}
  dict for {tile sinks} $by_tile {
    set count [expr {int(ceil([llength $sinks] / double($::ulcl_chunk)))}]
    set part 0
    foreach chunk [ulcl_split [lmap iterm $sinks {ulcl_iterm_point $iterm}] $count] {
      lappend chunks [list $tile $part [lmap point $chunk {lindex $point 0}]]
      incr part
    }
  }
  foreach chunk $chunks {
    lassign $chunk tile part sinks
    foreach iterm $sinks { $iterm disconnect }
    set suffix [expr {$part == 0 ? "tile$tile" : "tile${tile}_$part"}]
    if {$tile eq $largest && $part == 0} {
      set instance $gate
      set gclk_net $net
    } else {
      set instance [odb::dbInst_create $block $gate_master "[$gate getName]_$suffix"]
      foreach pin {ENA SE} {
        [$instance findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set gclk_net [ulcl_tree_net "clk_${name}_${suffix}_gclk"]
      [$instance findITerm GCLK] connect $gclk_net
      incr clones
    }
    lassign [ulcl_clear_point {*}[ulcl_centroid [lmap iterm $sinks {ulcl_iterm_point $iterm}]]] x y
    $instance setLocation [expr {int($x)}] [expr {int($y)}]
    $instance setPlacementStatus PLACED
    ulcl_tap_load $tile [$instance findITerm CLK] "clk_${name}_${suffix}_feed"
    lassign [ulcl_iterm_point [$instance findITerm GCLK]] pin x y
    ulcl_branch "${name}_$suffix" $gclk_net $x $y $sinks [ulcl_levels $sinks] 32 [ulcl_middle_count $sinks] {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} {40 60}
    lappend branch_roots [list "${name}_$suffix" [$instance findITerm CLK] $sinks]
  }
}
puts "ULCL clock tree: $clones group gate clones"

# Ungated flip-flops: a buffer in place of the gate for every 256 of a region
set by_tile [dict create]
foreach iterm $ungated {
  lassign [ulcl_iterm_point $iterm] pin x y
  dict lappend by_tile [ulcl_region $x $y] $iterm
}
dict for {tile sinks} $by_tile {
  set parts [expr {int(ceil([llength $sinks] / double($::ulcl_chunk)))}]
  set part 0
  foreach chunk [ulcl_split [lmap iterm $sinks {ulcl_iterm_point $iterm}] $parts] {
    set sinks [lmap point $chunk {lindex $point 0}]
    set name [expr {$part == 0 ? "ungated_tile$tile" : "ungated_tile${tile}_$part"}]
    lassign [ulcl_centroid $chunk] x y
    set buffer [ulcl_tree_cell BUFx16f_ASAP7_75t_SL "clk_$name" $x $y]
    set net [ulcl_tree_net "clk_${name}_net"]
    [$buffer findITerm Y] connect $net
    ulcl_tap_load $tile [$buffer findITerm A] "clk_${name}_feed"
    ulcl_branch $name $net $x $y $sinks [ulcl_levels $sinks] 32 [ulcl_middle_count $sinks] {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} {40 60}
    lappend branch_roots [list $name [$buffer findITerm A] $sinks]
    incr part
  }
}

# Macro gates: a buffer of their own from the tap matches the gate clone, and
# the macro gate matches the leaf
set by_tile [dict create]
foreach gate $macro_gates {
  $gate swapMaster $gate_master
  lassign [ulcl_iterm_point [$gate findITerm CLK]] pin x y
  dict lappend by_tile [ulcl_region $x $y] [$gate findITerm CLK]
}
dict for {tile clock_pins} $by_tile {
  foreach iterm $clock_pins { $iterm disconnect }
  set levels 1
  set middles [ulcl_branch "macro_tile$tile" "" 0 0 $clock_pins $levels 1 [expr {int(ceil([llength $clock_pins] / 3.0))}] {BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} {0}]
  foreach middle $middles {
    ulcl_tap_load $tile [lindex $middle 0] "clk_macro_tile${tile}_[incr ::ulcl_tree_count]"
  }
  set sram_pins [lmap iterm $clock_pins {
    set sram_pin NULL
    foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} { set sram_pin $load }
    }
    set sram_pin
  }]
  set middle_inputs {}
  foreach inst $::ulcl_tree_cells {
    if {[string match "clk_macro_tile${tile}_l${levels}_*" [$inst getName]]} { lappend middle_inputs [$inst findITerm A] }
  }
  lappend branch_roots [list "macro_tile$tile" $middle_inputs $sram_pins]
}

# Forwarding gate beside the driver of its port
set port_driver NULL
foreach iterm [[[$block findBTerm ctl_clk_out] getNet] getITerms] {
  if {[$iterm isOutputSignal]} { set port_driver $iterm }
}
if {$port_driver eq "NULL"} { error "ULCL clock tree: ctl_clk_out has no driver" }
set box [[lindex [[$block findBTerm ctl_clk_out] getBPins] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {[$core yMin] + [[$forward_gate getMaster] getHeight]}]
[$port_driver getInst] setLocation $x $y
$forward_gate setLocation $x [expr {$y + 2 * [[$forward_gate getMaster] getHeight]}]
[$forward_gate findITerm CLK] disconnect

# Feed it from its region's tap, as the divider gates are fed, so that the
# port buffer stands for their leaf stage
ulcl_tap_load [ulcl_region $x $y] [$forward_gate findITerm CLK] "clk_forward_feed"
lappend branch_roots [list forward [$forward_gate findITerm CLK] [list "[[$port_driver getInst] getName]/[[$port_driver getMTerm] getName]"]]

# Taps: one for each region, at the centroid of its loads. Each is fed from
# the tile node that is nearest once every macro that the feed would cross
# counts as 60 um more wire, so a region beside the next tile's node is fed
# from there. Only the one-load feed may cross a macro.
set crossing_cost [ord::microns_to_dbu 60.0]
set tap_count 0
set tap_groups {}
dict for {region loads} $::ulcl_tap_loads {
  set points [lmap load $loads {list $load {*}[lrange [ulcl_iterm_point [lindex $load 0]] 1 2]}]
  set groups [ulcl_split $points [expr {int(ceil([llength $loads] / 6.0))}]]
  set part 0
  foreach group $groups {
    lappend tap_groups [list [expr {[llength $groups] > 1 ? "${region}_$part" : $region}] [lmap point $group {lindex $point 0}]]
    incr part
  }
}

# Give each tap at most six loads, since taps of up to eleven were 60 ps
# apart at global route (trial tree-19)
set feeds {}
set node_loads [dict create]
foreach tap_group $tap_groups {
  lassign $tap_group region loads
  set points [lmap load $loads {ulcl_iterm_point [lindex $load 0]}]
  lassign [ulcl_clear_point {*}[ulcl_centroid $points]] x y
  set best {}
  foreach node $nodes {
    lassign $node node_net node_x node_y
    set crossings [expr {min([ulcl_crossings $node_x $x $y], [ulcl_crossings $node_x $x $node_y])}]
    set cost [expr {abs($node_x - $x) + abs($node_y - $y) + $crossings * $crossing_cost}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $node_net $node_x $node_y]
    }
  }
  lappend feeds [list [lrange $best 1 3] $region $loads $x $y]
  dict incr node_loads [lrange $best 1 3] [llength $loads]
}

# Let a tile node with six loads or fewer drive them itself
set direct 0
foreach feed $feeds {
  lassign $feed parent region loads x y
  lassign $parent parent_net parent_x parent_y
  if {[dict get $node_loads $parent] <= 6} {
    foreach load $loads {
      lassign $load iterm load_name
      $iterm disconnect
      ulcl_connect $parent_net $parent_x $parent_y $iterm $load_name
      incr direct
    }
    continue
  }
  set name "clk_tap_tile$region"
  set tap [ulcl_tree_cell BUFx24_ASAP7_75t_SL $name $x $y]
  ulcl_connect $parent_net $parent_x $parent_y [$tap findITerm A] $name 150
  set net [ulcl_tree_net "${name}_net"]
  [$tap findITerm Y] connect $net
  lassign [ulcl_iterm_point [$tap findITerm Y]] pin tap_x tap_y
  foreach load $loads {
    lassign $load iterm load_name
    $iterm disconnect
    ulcl_connect $net $tap_x $tap_y $iterm $load_name
  }
  incr tap_count
}
puts "ULCL clock tree: $direct loads on a tile node without a tap"
puts "ULCL clock tree: $tap_count taps of at most six loads"

# Remove the buffers and repeaters that drive nothing, from the nodes of
# tiles without sinks upwards, since they would toggle for no load
set pruned 0
while {1} {
  set kept {}
  set removed 0
  foreach inst $::ulcl_tree_cells {
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && [$out getITermCount] + [$out getBTermCount] > 1} {
      lappend kept $inst
      continue
    }
    [$inst findITerm A] disconnect
    if {$out ne "NULL"} {
      [$inst findITerm Y] disconnect
      odb::dbNet_destroy $out
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  set ::ulcl_tree_cells $kept
  if {$removed == 0} break
  incr pruned $removed
}
puts "ULCL clock tree: $pruned buffers without loads removed"

# Legalize the tree cells and connect their supplies
global_connect
detailed_placement

# Balance on placement estimates at SS
set_propagated_clock [all_clocks]

proc ulcl_mean_latency {pins} {
  set step [expr {max(1, [llength $pins] / 200)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set pin [lindex $pins $index]
    if {[string first / $pin] < 0} {
      set pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    set sta_pin [get_pins -quiet $pin]
    if {[llength $sta_pin] != 1} continue
    set sum [expr {$sum + [get_property $sta_pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} { error "ULCL clock tree: no latency found for [lindex $pins 0]" }
  return [expr {$sum / $count}]
}

proc ulcl_pad {root_pin name master} {
  lassign [ulcl_iterm_point $root_pin] pin x y
  set pad [ulcl_tree_cell $master "clk_pad_${name}_[incr ::ulcl_tree_count]" $x $y]
  set net [ulcl_tree_net "[$pad getName]_net"]
  set feed [$root_pin getNet]
  $root_pin disconnect
  [$pad findITerm A] connect $feed
  [$pad findITerm Y] connect $net
  $root_pin connect $net
  return [$pad findITerm A]
}

estimate_parasitics -placement
set means [dict create]
foreach root $branch_roots {
  dict set means [lindex $root 0] [ulcl_mean_latency [lindex $root 2]]
}
dict for {name mean} $means {
  puts [format "ULCL clock tree: branch %-26s mean latency %.1f ps" $name $mean]
}

# Pad every branch that is 12 ps or more ahead of the mean with a BUFx4 for
# every 33 ps, the pad's delay in front of a gate, and measure again. A
# branch still 12 ps ahead takes one more, and none more than four. The
# latest branches sit 20 to 25 ps after the mean, so a pad that overshoots
# by 21 ps does not make a new latest one, while the routed extraction put
# branches that were 15 to 17 ps ahead, and left unpadded, up to 32 ps ahead
# (run release-1.5). The forwarded clock is held to the divider branches'
# mean.
proc ulcl_weighted_mean {means roots pattern exclude} {
  set sum 0.0
  set count 0
  foreach root $roots {
    set name [lindex $root 0]
    if {![string match $pattern $name] || [string match $exclude $name]} continue
    set weight [llength [lindex $root 2]]
    set sum [expr {$sum + $weight * [dict get $means $name]}]
    incr count $weight
  }
  return [expr {$sum / $count}]
}
set core_mean [ulcl_weighted_mean $means $branch_roots * {forward}]
set ctl_mean [ulcl_weighted_mean $means $branch_roots clock_div_gate_* {}]
puts [format "ULCL clock tree: mean latency %.1f ps, divider branches %.1f ps" $core_mean $ctl_mean]
set pads 0
set padded [dict create]
foreach round {1 2} {
  foreach root $branch_roots {
    lassign $root name root_pin
    set goal [expr {$name eq "forward" ? $ctl_mean : $core_mean}]
    set ahead [expr {$goal - [dict get $means $name]}]
    if {$ahead < 12.0} continue
    set count [expr {$round == 1 ? min(4, max(1, int(round($ahead / 33.0)))) : 1}]
    if {[dict exists $padded $name]} {
      set count [expr {min($count, 4 - [dict get $padded $name])}]
    }
    dict incr padded $name $count
    foreach pin $root_pin {
      for {set index 0} {$index < $count} {incr index} {
        set pin [ulcl_pad $pin $name BUFx4_ASAP7_75t_L]
        incr pads
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
  foreach root $branch_roots {
    dict set means [lindex $root 0] [ulcl_mean_latency [lindex $root 2]]
  }
}
dict for {name mean} $means {
  puts [format "ULCL clock tree: branch %-26s mean latency %.1f ps after padding" $name $mean]
}
puts "ULCL clock tree: $pads pads, [llength $::ulcl_tree_cells] tree cells"
unset_propagated_clock [all_clocks]
global_connect

# Keep timing repair off the designed tree
foreach inst $::ulcl_tree_cells {
  $inst setDoNotTouch 1
}

# Route the trunk, band and column wires at three times the width and three
# times the spacing. The kit bars an even multiple of the minimum width on M6
# and M7 (rules M6.W.3 and M7.W.3), which twice the width broke at the wire
# ends in run release-1.5. A wire over 33 nm wide needs 72 nm to its
# neighbours on M6 and M7 (the LEF's spacing tables); at twice the spacing
# (64 nm) the router left 30 such gaps on M6 beside clk_band_east_net and one
# on M7, which sign-off's routing check failed in run release-1.6a.
create_ndr -name ULCL_CLOCK_WIDE -width {M6 *3 M7 *3} -spacing {M6 *3 M7 *3}
set rule [$block findNonDefaultRule ULCL_CLOCK_WIDE]
set wide 0
foreach net [$block getNets] {
  if {[regexp {^clk_(trunk_root|band_west|band_east|column_[0-3])_net$} [$net getName]]} {
    $net setNonDefaultRule $rule
    incr wide
  }
}
if {$wide != 7} {
  error "ULCL clock tree: expected 7 nets on the wide rule, found $wide"
}
puts "ULCL clock tree: $wide nets on the wide rule"

# Buffer the enable and scan enable nets of the gate clones. Each clone takes
# its group's nets, which then reach every region of the group (one inverter
# drove the enables of 30 egress clones with 1.1 ns of slew in run
# release-1.5). The flow legalizes the new buffers after this script.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
