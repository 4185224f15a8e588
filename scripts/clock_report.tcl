# Clock tree report for one corner

proc stop {text} {
  puts "clock_report: FAIL, cannot run: $text"
  exit 1
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::start_time}] s"
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc ps {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.1f $value]
}

set start_time [clock seconds]
set root [file normalize [file join [file dirname [info script]] ..]]

# Check the inputs
foreach name {CLOCK_ODB CLOCK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set odb_file $::env(CLOCK_ODB)
if {![file readable $odb_file]} {
  stop "$odb_file not readable"
}
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
if {$corner ni {SS TT FF}} {
  stop "corner $corner is not one of SS, TT, FF"
}
set enforce [expr {![info exists ::env(CLOCK_JUDGE)] || $::env(CLOCK_JUDGE) ne "0"}]
set judged_corner SS
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set liberty_dir $platform/lib/NLDM
set report_file $::env(CLOCK_REPORT)
file mkdir [file dirname $report_file]
set data_file [file rootname $report_file].tsv

# Targets of the specification, in ps
set insertion_target [dict create core_clk 350.0 ctl_clk 420.0]
set skew_target 80.0

# Read the cell Liberty of this corner only
# Load a single corner per session. With several corners loaded, the source latency of a
# generated clock is taken from another corner than its network latency.
# Fix the release date per group, because SIMPLE RVT FF also ships a second, later release.
set release [dict create AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123]
puts "clock_report: reading $corner Liberty from $liberty_dir"
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set pattern asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $release $group].lib*
    set files [glob -nocomplain -directory $liberty_dir $pattern]
    if {[llength $files] != 1} {
      stop "expected one file $pattern, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}

# Read the SRAM views, which exist at typical only
set sram_masters {fakeram7_2048x39 fakeram_256x128 fakeram7_64x256}
foreach master $sram_masters {
  set file $liberty_dir/$master.lib
  if {![file readable $file]} {
    stop "$file not readable"
  }
  read_liberty $file
}

# Find each SRAM's internal clock latency
# Liberty gives it as max_clock_tree_path arcs on the clock pin. Take the largest value
# in their tables.
set internal_latency [dict create]
foreach master $sram_masters {
  set channel [open $liberty_dir/$master.lib]
  set text [read $channel]
  close $channel
  set scale 1000.0
  if {[regexp {time_unit\s*:\s*"?1ps"?} $text]} {
    set scale 1.0
  }
  set latency 0.0
  set found 0
  set position 0
  while {[set position [string first max_clock_tree_path $text $position]] >= 0} {
    set found 1
    if {[regexp -start $position -indices {values\s*\(([^;]*)\)\s*;} $text -> span]} {
      foreach number [regexp -all -inline {[-+0-9.eE]+} [string range $text {*}$span]] {
        if {[string is double -strict $number]} {
          set latency [expr {max($latency, $number * $scale)}]
        }
      }
    }
    incr position
  }
  dict set internal_latency $master [dict create value $latency found $found]
}

# Read the design and the constraints
puts "clock_report: reading $odb_file ([elapsed])"
read_db $odb_file
set block [ord::get_db_block]
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
  if {![file readable $::env(CLOCK_CASE)]} {
    stop "$::env(CLOCK_CASE) not readable"
  }
  puts "clock_report: applying $::env(CLOCK_CASE)"
  source $::env(CLOCK_CASE)
}
set ::clock_tree_built 1
read_sdc $root/flow/ulcl_func.sdc
foreach clock_name {core_clk ctl_clk} {
  if {[llength [get_clocks -quiet $clock_name]] != 1} {
    stop "clock $clock_name not defined by the constraints"
  }
}

# Read or estimate parasitics: CLOCK_SPEF is one extraction for every corner
# (the kit has one set of RC rules), CLOCK_SPEF_DIR holds CORNER.spef files
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  set spef_file $::env(CLOCK_SPEF)
  if {![file readable $spef_file]} {
    stop "$spef_file not readable"
  }
  read_spef $spef_file
  set parasitics "extracted, $spef_file"
} elseif {[info exists ::env(CLOCK_SPEF_DIR)] && $::env(CLOCK_SPEF_DIR) ne ""} {
  set spef_file $::env(CLOCK_SPEF_DIR)/$corner.spef
  if {![file readable $spef_file]} {
    stop "$spef_file not readable"
  }
  read_spef $spef_file
  set parasitics "extracted, $spef_file"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement (clock nets as M5), not extracted"
}
puts "clock_report: parasitics $parasitics ([elapsed])"

# Check that every clock gate and SRAM has a timing view
set gates {}
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates [$inst getName]
  } elseif {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
    if {[lsearch -exact $sram_masters $master] < 0} {
      stop "macro [$inst getName] is a $master, not one of $sram_masters"
    }
  }
  if {([string match ICG* $master] || [[$inst getMaster] isBlock])
      && [llength [get_lib_cells -quiet */$master]] == 0} {
    stop "no Liberty cell for $master ([$inst getName])"
  }
}
set gates [lsort -dictionary $gates]
set gate_libraries {}
foreach gate $gates {
  set master [[[$block findInst $gate] getMaster] getName]
  foreach cell [get_lib_cells */$master] {
    dict set gate_libraries $master [get_full_name $cell]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 23} {
  stop "expected 23 SRAM macros, found [llength $macros]"
}

# Collect the sinks
set sink_pins {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sink_pins $pin
  }
}
set sink_names {}
foreach pin $sink_pins {
  set iterm [sta::sta_to_db_pin $pin]
  lappend sink_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
foreach macro $macros {
  if {[lsearch -exact $sink_names $macro/clk] < 0} {
    stop "SRAM $macro has no clock pin among the registers"
  }
}
puts "clock_report: [llength $sink_pins] sinks, [llength $macros] of them SRAM clock pins, [llength $gates] clock gates"

# Find the clock gates above a clock net
# Walk back through buffers and inverters, and through every gate to its CLK input.
proc gates_above {net} {
  set key [$net getName]
  if {[info exists ::gates_of_net($key)]} {
    return $::gates_of_net($key)
  }
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
      set result [concat [list [$inst getName]] [gates_above [$input getNet]]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set result [gates_above [$input getNet]]
        }
      }
    } else {
      stop "clock net $key is driven by $master ([$inst getName])"
    }
  }
  set ::gates_of_net($key) $result
  return $result
}

# Measure the arrival at every sink
# arrival_max_rise on a clock pin is the late rising arrival from the clock source,
# so a ctl_clk sink includes the source latency of its generated clock.
set sinks [dict create]
set unclocked {}
foreach pin $sink_pins name $sink_names {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni {core_clk ctl_clk}} {
    lappend unclocked "$name ($clocks)"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    stop "no clock arrival at $name ($arrival)"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set master [[[$iterm getInst] getMaster] getName]
  set internal 0.0
  set kind flop
  if {[lsearch -exact $sram_masters $master] >= 0} {
    set kind sram
    set internal [dict get $internal_latency $master value]
  }
  dict set sinks $name [dict create pin $pin clock [lindex $clocks 0] kind $kind master $master \
    pin_arrival $arrival arrival [expr {$arrival + $internal}] gates [gates_above [$iterm getNet]]]
}
if {[llength $unclocked] > 0} {
  stop "[llength $unclocked] sinks without exactly one functional clock: [lrange $unclocked 0 4]"
}
puts "clock_report: arrivals measured ([elapsed])"

# Check the arrival against a full clock path
# The launch clock path of one flop per clock must end at the same time as the property.
foreach clock_name {core_clk ctl_clk} {
  set probe ""
  dict for {name sink} $sinks {
    if {[dict get $sink clock] eq $clock_name && [dict get $sink kind] eq "flop"} {
      set probe $name
      break
    }
  }
  if {$probe eq ""} {
    stop "no $clock_name flop"
  }
  set probe_pin [dict get $sinks $probe pin]
  set probe_name [get_full_name $probe_pin]
  sta::redirect_string_begin
  report_checks -from $probe_pin -path_delay max -format full_clock_expanded -unconstrained -digits 3
  set text [sta::redirect_string_end]
  set path_arrival ""
  foreach line [split $text \n] {
    if {[string first " $probe_name (" $line] >= 0 && [llength $line] >= 2} {
      set path_arrival [lindex $line 1]
      break
    }
  }
  set property_arrival [dict get $sinks $probe pin_arrival]
  if {![string is double -strict $path_arrival] || abs($path_arrival - $property_arrival) > 0.01} {
    stop "$clock_name arrival at $probe is [format %.3f $property_arrival] ps, its clock path says '$path_arrival'"
  }
  set crosscheck($clock_name) [format "%s %.3f ps in both" $probe_name $property_arrival]
}

# Keep every sink arrival
set data [open $data_file w]
dict for {name sink} $sinks {
  puts $data "sink\t$corner\t[plain $name]\t[dict get $sink clock]\t[dict get $sink kind]\t[dict get $sink arrival]\t[plain [lindex [dict get $sink gates] 0]]"
}

# Compute the figures
proc spread {values} {
  if {[llength $values] == 0} {
    return {}
  }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [dict create count [llength $values] min [lindex $sorted 0] max [lindex $sorted end] \
    mean [expr {$sum / [llength $values]}] skew [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
set figures [dict create]
foreach clock_name {core_clk ctl_clk} {
  set all {}
  set flops {}
  set srams {}
  dict for {name sink} $sinks {
    if {[dict get $sink clock] ne $clock_name} {
      continue
    }
    lappend all [dict get $sink arrival]
    if {[dict get $sink kind] eq "sram"} {
      lappend srams [dict get $sink arrival]
    } else {
      lappend flops [dict get $sink arrival]
    }
  }
  dict set figures $clock_name all [spread $all]
  dict set figures $clock_name flops [spread $flops]
  dict set figures $clock_name srams [spread $srams]
}

# Judge the figures
# Flop-only and SRAM-only skews are held to the same target as the whole set, so that a
# miss shows where it lies.
set verdicts {}
proc judge {figure value target} {
  global verdicts corner judged_corner
  set met [expr {$value ne "" && $value <= $target}]
  if {$corner eq $judged_corner} {
    set word [expr {$met ? "pass" : "FAIL"}]
  } else {
    set word [expr {$met ? "meets" : "misses"}]
  }
  lappend verdicts [list $figure $value $target $word]
}
proc figure {clock_name set key} {
  set group [dict get $::figures $clock_name $set]
  if {$group eq ""} {
    return ""
  }
  return [dict get $group $key]
}
judge core_clk.insertion [figure core_clk all max] [dict get $insertion_target core_clk]
judge core_clk.skew [figure core_clk all skew] $skew_target
judge core_clk.flop_skew [figure core_clk flops skew] $skew_target
judge core_clk.sram_skew [figure core_clk srams skew] $skew_target
judge ctl_clk.insertion [figure ctl_clk all max] [dict get $insertion_target ctl_clk]

# Forwarded clock
set port_pin [sta::find_pin ctl_clk_out]
if {$port_pin eq "NULL" || $port_pin eq ""} {
  stop "port ctl_clk_out not found"
}
set port_arrival [get_property $port_pin arrival_max_rise]
set port_gate [lindex [gates_above [[$block findBTerm ctl_clk_out] getNet]] 0]
if {![string is double -strict $port_arrival] || abs($port_arrival) > 1e6} {
  stop "no clock arrival at ctl_clk_out ($port_arrival)"
}

# Write the report
set report [open $report_file w]
proc line {{text ""}} {
  puts $::report $text
}

line "Clock tree report, corner $corner"
line
line "Database     $odb_file"
line "Constraints  flow/ulcl_func.sdc, clocks propagated, late derates as in the constraints"
line "Parasitics   $parasitics"
line "Arrivals     rising, late (max), from the core_clk port, in ps"
line
line "The SRAM views are typical only, so SRAM pin arrivals at SS and FF time the macro pins"
line "with typical models and are estimates."
dict for {master info} $internal_latency {
  if {[dict get $info found]} {
    line "$master internal clock latency [ps [dict get $info value]] ps from its Liberty view, added to its pin arrival."
  } else {
    line "$master gives no internal clock latency in its Liberty view, so zero is counted."
  }
}
dict for {master cell} $gate_libraries {
  line "Clock gate $master is timed from [file dirname $cell]."
}
line
line "Arrival cross-check against the full clock path:"
foreach clock_name {core_clk ctl_clk} {
  line "  $clock_name  $crosscheck($clock_name)"
}
line

line "Figures"
line
line [format "  %-8s %-6s %6s %8s %8s %8s %8s" clock sinks count min mean max skew]
foreach clock_name {core_clk ctl_clk} {
  foreach set {all flops srams} {
    set group [dict get $figures $clock_name $set]
    if {$group eq ""} {
      line [format "  %-8s %-6s %6d %8s %8s %8s %8s" $clock_name $set 0 - - - -]
      continue
    }
    line [format "  %-8s %-6s %6d %8s %8s %8s %8s" $clock_name $set [dict get $group count] \
      [ps [dict get $group min]] [ps [dict get $group mean]] [ps [dict get $group max]] [ps [dict get $group skew]]]
    foreach key {count min mean max skew} {
      puts $data "figure\t$corner\t$clock_name.$set.$key\t[dict get $group $key]"
    }
  }
}
line
line "Verdicts, judged at $judged_corner"
line
set failed {}
foreach verdict $verdicts {
  lassign $verdict name value target word
  line [format "  %-7s %-20s %8s ps, target %s ps" $word $name [ps $value] [ps $target]]
  puts $data "verdict\t$corner\t$name\t$value\t$target\t$word"
  if {$word eq "FAIL"} {
    lappend failed $name
  }
}
line

# Forwarded clock against the ctl_clk flops
set ctl [dict get $figures ctl_clk flops]
line "Forwarded clock ctl_clk_out"
line
line "  The port is driven through [plain $port_gate]."
line [format "  port arrival %s ps, ctl_clk flops %s to %s ps (mean %s)" [ps $port_arrival] \
  [ps [dict get $ctl min]] [ps [dict get $ctl max]] [ps [dict get $ctl mean]]]
line [format "  port minus flop mean %s ps, minus earliest flop %s ps, minus latest flop %s ps" \
  [ps [expr {$port_arrival - [dict get $ctl mean]}]] [ps [expr {$port_arrival - [dict get $ctl min]}]] \
  [ps [expr {$port_arrival - [dict get $ctl max]}]]]
puts $data "figure\t$corner\tctl_clk_out.port\t$port_arrival"
line

# SRAM clock arrivals
line "SRAM clock arrivals"
line
line [format "  %-50s %-17s %8s %8s %8s  %s" instance master pin internal total gate]
foreach macro $macros {
  set sink [dict get $sinks $macro/clk]
  set gate [lindex [dict get $sink gates] 0]
  if {$gate eq ""} {
    set gate "(ungated)"
  }
  set internal [expr {[dict get $sink arrival] - [dict get $sink pin_arrival]}]
  line [format "  %-50s %-17s %8s %8s %8s  %s" [plain $macro] [dict get $sink master] [ps [dict get $sink pin_arrival]] \
    [ps $internal] [ps [dict get $sink arrival]] [plain $gate]]
  puts $data "macro\t$corner\t[plain $macro]\t[dict get $sink master]\t[dict get $sink arrival]\t[plain $gate]"
}
line

# Gated branches
# A sink counts under every gate above it, so a nested gate also counts in its parent.
line "Clock gates and the ungated trunk"
line
line [format "  %-50s %-8s %6s %6s %8s %8s %8s" gate clock sinks direct gclk min max]
foreach gate $gates {
  set below {}
  set direct 0
  set clock_names {}
  dict for {name sink} $sinks {
    set chain [dict get $sink gates]
    if {[lsearch -exact $chain $gate] >= 0} {
      lappend below [dict get $sink arrival]
      dict set clock_names [dict get $sink clock] 1
      if {[lindex $chain 0] eq $gate} {
        incr direct
      }
    }
  }
  set gclk [get_property [sta::find_pin $gate/GCLK] arrival_max_rise]
  set group [spread $below]
  if {$group eq ""} {
    line [format "  %-50s %-8s %6d %6d %8s %8s %8s" [plain $gate] - 0 0 [ps $gclk] - -]
    continue
  }
  line [format "  %-50s %-8s %6d %6d %8s %8s %8s" [plain $gate] [join [dict keys $clock_names] ,] [llength $below] $direct \
    [ps $gclk] [ps [dict get $group min]] [ps [dict get $group max]]]
  puts $data "gate\t$corner\t[plain $gate]\t[llength $below]\t[dict get $group min]\t[dict get $group max]"
}
foreach clock_name {core_clk ctl_clk} {
  foreach kind {flop sram} {
    set trunk {}
    dict for {name sink} $sinks {
      if {[dict get $sink clock] eq $clock_name && [dict get $sink kind] eq $kind && [llength [dict get $sink gates]] == 0} {
        lappend trunk [dict get $sink arrival]
      }
    }
    set group [spread $trunk]
    if {$group ne ""} {
      line [format "  %-50s %-8s %6d %6d %8s %8s %8s" "(ungated ${kind}s)" $clock_name [llength $trunk] [llength $trunk] - \
        [ps [dict get $group min]] [ps [dict get $group max]]]
    }
  }
}
line
close $data

# Verdict
puts "clock_report: $corner measured in [elapsed], report in $report_file"
foreach verdict $verdicts {
  lassign $verdict name value target word
  puts [format "  %-7s %-20s %8s ps, target %s ps" $word $name [ps $value] [ps $target]]
}
if {$corner ne $judged_corner} {
  line "Not judged at $corner."
  close $report
  puts "clock_report: $corner reported, judged at $judged_corner only"
  exit 0
}
if {[llength $failed] == 0} {
  line "clock_report: PASS"
  close $report
  puts "clock_report: PASS"
  exit 0
}
line "clock_report: FAIL $failed"
close $report
puts "clock_report: FAIL $failed"
if {!$enforce} {
  puts "clock_report: CLOCK_JUDGE=0, so the verdict does not fail the run"
  exit 0
}
exit 1
