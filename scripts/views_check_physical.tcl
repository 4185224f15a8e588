# Physical netlist read-back against the LEF

proc stop {reason} {
  puts "views_check: netlist FAIL, cannot run: $reason"
  exit 1
}

if {![info exists ::env(VIEWS_CHECK_NETLIST)] || $::env(VIEWS_CHECK_NETLIST) eq ""} {
  stop "VIEWS_CHECK_NETLIST is not set"
}
set netlist $::env(VIEWS_CHECK_NETLIST)
if {![file readable $netlist]} {
  stop "$netlist not readable"
}

# Read the technology, cell and SRAM LEF
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lef_dir $flow_home/platforms/asap7/lef
foreach file [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_2048x39.lef fakeram_256x128.lef fakeram7_64x256.lef] {
  if {![file readable $lef_dir/$file]} {
    stop "$lef_dir/$file not readable"
  }
  read_lef $lef_dir/$file
}

# Link the netlist with its supplies
# No Liberty is read here, so the linker's note that a master has none
# (ORD-2011) is expected. The Liberty link is the logical netlist's check.
puts "views_check: netlist linking $netlist to the LEF"
sta::redirect_string_begin
set status [catch {
  read_verilog $netlist
  link_design ulcl
} message]
set output [sta::redirect_string_end]
set failures {}
foreach line [split $output \n] {
  if {[regexp {\[(WARNING|ERROR|CRITICAL)} $line] && ![string match {*ORD-2011*} $line]} {
    lappend failures "reader: $line"
  }
}
if {$status} {
  lappend failures "netlist not linked ($message)"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  lappend failures "no block after linking"
} else {
  # Count the physical-only cells and check every supply pin
  set cells 0
  set physical 0
  set floating 0
  foreach inst [$block getInsts] {
    incr cells
    set signal 0
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        set signal 1
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        incr floating
        if {$floating <= 10} {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] not on $expected"
        }
      }
    }
    if {!$signal} {
      incr physical
    }
  }
  puts "views_check: netlist $cells cells linked to the LEF, $physical of them physical-only, $floating supply pins off their net"
  if {$physical == 0} {
    lappend failures "no physical-only cells, so fill, taps and decaps are missing"
  }
}

# Verdict
if {[llength $failures] == 0} {
  puts "views_check: netlist physical PASS"
  exit 0
}
foreach failure [lrange $failures 0 29] {
  puts "views_check: netlist: $failure"
}
puts "views_check: netlist FAIL, [llength $failures] findings in the physical netlist"
exit 1
