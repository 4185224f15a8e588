# Constraint and legality gate after global placement

# Collect findings; any finding stops the flow
set findings {}

# Connect the supplies of cells that placement added
global_connect

# Check constraints against the placed netlist
# A port that sources a generated clock (ctl_clk_out) is listed as an unconstrained endpoint,
# although its timing is that of the clock, so such ports are left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_lines {}
foreach line [split [sta::redirect_string_end] \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There (is|are) \d+ } $line] || $line in $clock_ports} {
    continue
  }
  lappend setup_lines $line
}
if {[llength $setup_lines] > 0} {
  lappend findings "check_setup: [join $setup_lines {, }]"
}

# Re-read the project's constraints and catch any name that matches nothing
set sdc_log [file join $::env(LOG_DIR) 3_3_constraints.log]
sta::redirect_file_begin $sdc_log
set sdc_failed [catch {read_sdc $::env(ULCL_SDC)} sdc_message]
sta::redirect_file_end
if {$sdc_failed} {
  lappend findings "constraint: $sdc_message"
}
set channel [open $sdc_log]
set sdc_text [read $channel]
close $channel
foreach line [split $sdc_text \n] {
  if {[regexp {not found|matches nothing|no .* matched} $line]} {
    lappend findings "constraint: $line"
  }
}

# Check macros inside the core and clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend findings "macro [$inst getName] outside the core"
    }
    if {![$inst isFixed]} {
      lappend findings "macro [$inst getName] not fixed"
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend findings "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Check every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
# Check the grid itself, since the cells are not yet legal on their rails
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend findings "power grid of $net_name: $message"
  }
}

if {[llength $findings] > 0} {
  foreach finding [lrange $findings 0 49] {
    puts "ULCL place check: $finding"
  }
  error "ULCL place check: [llength $findings] findings"
}
puts "ULCL place check: clean ([llength $macros] macros)"
