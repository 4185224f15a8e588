# Implementation figures

set lines {}
set failed {}

proc say {text} {
  global lines
  puts $text
  lappend lines $text
}

proc finish {status} {
  global lines
  if {[info exists ::env(FIGURES_REPORT)] && $::env(FIGURES_REPORT) ne ""} {
    file mkdir [file dirname $::env(FIGURES_REPORT)]
    set channel [open $::env(FIGURES_REPORT) w]
    puts $channel [join $lines \n]
    close $channel
  }
  exit $status
}

proc stop {reason} {
  say "design_figures: FAIL, $reason"
  finish 1
}

proc judge {key ok text} {
  global failed
  if {$ok} {
    say "  PASS  $text"
  } else {
    say "  FAIL  $text"
    lappend failed $key
  }
}

proc info_line {text} {
  say "  info  $text"
}

foreach name {FIGURES_ODB FIGURES_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
if {![file readable $::env(FIGURES_ODB)]} {
  stop "database $::env(FIGURES_ODB) is not readable"
}

# Load the database
say "design_figures: database $::env(FIGURES_ODB)"
if {[catch {read_db $::env(FIGURES_ODB)} message]} {
  stop "database not read ($message)"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  stop "database holds no block"
}

# Apply a test case to the loaded design
if {[info exists ::env(FIGURES_CASE)] && $::env(FIGURES_CASE) ne ""} {
  say "design_figures: case $::env(FIGURES_CASE)"
  if {[catch {source $::env(FIGURES_CASE)} message]} {
    stop "case $::env(FIGURES_CASE) failed ($message)"
  }
}

# Trap any Tcl error below, so that the report still ends on a FAIL line
if {[catch {

set dbu [expr {double([$block getDbUnitsPerMicron])}]
set um2 [expr {$dbu * $dbu}]

# Die and core outlines
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $um2}]
set die_area [expr {[$die dx] * [$die dy] / $um2}]
if {$core_area <= 0 || $die_area <= 0} {
  stop "no core or die area in the database"
}
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

# Sort every instance by the class of its master
# Tap, fill, decap, tie, end-cap and antenna cells are physical-only and stay out of every
# logic figure below. Hold buffers are OpenROAD's repair_timing -hold insertions, which it
# names hold1, hold2 and so on, so only a name of exactly that form counts.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL CORE_FEEDTHRU}
set logic_count 0
set logic_area 0.0
set physical_count 0
set physical_area 0.0
set macro_count 0
set macro_area 0.0
set hold_count 0
set hold_area 0.0
set tree_count 0
set tree_area 0.0
set load_count 0
set load_area 0.0
set unknown {}
set unclassified {}
foreach vt {L R SL SRAM} {
  set vt_count($vt) 0
  set vt_area($vt) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$inst getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $um2}]

  if {[string match BLOCK* $type]} {
    incr macro_count
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set macro_area [expr {$macro_area + $width * $height / $um2}]
    }
    continue
  }
  if {$type in $physical_types || [string match ENDCAP* $type]} {
    incr physical_count
    set physical_area [expr {$physical_area + $area}]
    continue
  }
  if {$type ne "CORE"} {
    lappend unclassified "$name ([$master getName] $type)"
    continue
  }

  incr logic_count
  set logic_area [expr {$logic_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> vt]} {
    incr vt_count($vt)
    set vt_area($vt) [expr {$vt_area($vt) + $area}]
  } else {
    lappend unknown [$master getName]
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
  if {[regexp {^(clkbuf|delaybuf)} $name]} {
    incr tree_count
    set tree_area [expr {$tree_area + $area}]
  } elseif {[string match clkload* $name]} {
    incr load_count
    set load_area [expr {$load_area + $area}]
  }
}
if {[llength $unclassified] > 0} {
  stop "[llength $unclassified] instances of no known class: [lrange $unclassified 0 3]"
}
if {$logic_count == 0 || $logic_area <= 0} {
  stop "no standard cells in the database"
}
if {[llength $unknown] > 0} {
  stop "[llength $unknown] standard cells without an ASAP7 Vt suffix: [lrange [lsort -unique $unknown] 0 3]"
}

# Buffers and inverters on clock nets outside the tree builder's own
set net_buffer_count 0
set net_buffer_area 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]] && ![regexp {^(clkbuf|delaybuf|clkload)} [$inst getName]]} {
      incr net_buffer_count
      set net_buffer_area [expr {$net_buffer_area + [$master getWidth] * [$master getHeight] / $um2}]
    }
  }
}

# Placement rows, which leave out the macros and their halos
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / $um2}]
}

set free_area [expr {$core_area - $macro_area}]
if {$free_area <= 0} {
  stop "macros cover the whole core"
}

# Outline
say "design_figures: outline"
info_line [format "die %.3f x %.3f um, %.1f um2" $die_width $die_height $die_area]
info_line [format "core %.3f x %.3f um, %.1f um2" $core_width $core_height $core_area]
judge core_aspect [expr {abs($core_width / $core_height - 1.5) <= 0.01}] \
  [format "core aspect %.4f (limit 1.5 within 0.01)" [expr {$core_width / $core_height}]]
info_line [format "macros %d, %.1f um2 inside the core" $macro_count $macro_area]
info_line [format "free core area %.1f um2 (core less macros, halos counted as free)" $free_area]
info_line [format "placement rows %.1f um2 (core less macros and halos)" $row_area]

# Cells and utilization
say "design_figures: cells"
info_line [format "logic cells %d, %.1f um2 (no tap, fill, decap or tie cells)" $logic_count $logic_area]
info_line [format "physical-only cells %d, %.1f um2 (tap, fill, decap, tie)" $physical_count $physical_area]
info_line [format "utilization of free core area %.2f%% logic only, %.2f%% with physical-only cells" \
  [expr {100.0 * $logic_area / $free_area}] [expr {100.0 * ($logic_area + $physical_area) / $free_area}]]
info_line [format "utilization of the whole core %.2f%% with macros and every cell, as the floorplan target counts it" \
  [expr {100.0 * ($logic_area + $physical_area + $macro_area) / $core_area}]]
info_line [format "utilization of placement rows %.2f%% logic only, %.2f%% with physical-only cells" \
  [expr {100.0 * $logic_area / $row_area}] [expr {100.0 * ($logic_area + $physical_area) / $row_area}]]

# Clock tree
say "design_figures: clock tree"
info_line [format "clock buffers (clkbuf*, delaybuf*) %d, %.1f um2" $tree_count $tree_area]
info_line [format "dummy clock loads (clkload*) %d, %.1f um2" $load_count $load_area]
info_line [format "other buffers and inverters driving clock nets %d, %.1f um2" $net_buffer_count $net_buffer_area]

# Hold buffers
say "design_figures: hold buffers (instances named hold<N>)"
set hold_share [expr {100.0 * $hold_area / $logic_area}]
judge hold_buffer_share [expr {$hold_share < 10.0}] \
  [format "hold buffers %d, %.1f um2, %.2f%% of logic cell area (limit under 10%%)" $hold_count $hold_area $hold_share]

# Threshold voltage mix
say "design_figures: threshold voltage mix of logic cells"
foreach {vt label} {L LVT R RVT SL SLVT SRAM SRAM} {
  if {$vt eq "SRAM" && $vt_count($vt) == 0} {
    continue
  }
  info_line [format "%-4s %6d cells %6.2f%%, %9.1f um2 %6.2f%%" $label $vt_count($vt) \
    [expr {100.0 * $vt_count($vt) / $logic_count}] $vt_area($vt) [expr {100.0 * $vt_area($vt) / $logic_area}]]
}
set slvt_share [expr {100.0 * $vt_count(SL) / $logic_count}]
judge slvt_share [expr {$slvt_share <= 32.0}] \
  [format "SLVT cells %d, %.2f%% of logic cells by count (limit at most 32%%), %.2f%% by area" \
    $vt_count(SL) $slvt_share [expr {100.0 * $vt_area(SL) / $logic_area}]]

} message]} {
  stop "figures not computed ($message)"
}

if {[llength $failed] > 0} {
  say "design_figures: FAIL $failed"
  finish 1
}
say "design_figures: PASS"
finish 0
