# Timing model or mode constraints at one corner

proc stop {reason} {
  puts "views: FAIL, $reason"
  exit 1
}

foreach name {VIEWS_ODB VIEWS_CORNER VIEWS_SDC VIEWS_TASK VIEWS_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(VIEWS_CORNER)
set task $::env(VIEWS_TASK)
if {$task ni {model sdc}} {
  stop "task $task is not model or sdc"
}
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/scripts/views_liberty.tcl

# Read this corner's Liberty only
# A session holds one corner, because with several loaded a generated clock
# takes its source latency from another corner than its network latency.
puts "views: reading $corner Liberty"
if {[catch {views_read_liberty $corner} message]} {
  stop $message
}

# Load the database
puts "views: reading $::env(VIEWS_ODB)"
if {[catch {read_db $::env(VIEWS_ODB)} message]} {
  stop "database not read ($message)"
}

# Read the extraction, or estimate for a database that is not routed
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
  puts "views: reading $::env(VIEWS_SPEF)"
  if {[catch {read_spef $::env(VIEWS_SPEF)} message]} {
    stop "extraction not read ($message)"
  }
} else {
  puts "views: no extraction given, parasitics estimated from placement"
  source [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7 setRC.tcl]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Read the constraints with the tree built, stopping on any complaint
set ::clock_tree_built 1
puts "views: reading $::env(VIEWS_SDC)"
sta::redirect_string_begin
set status [catch {read_sdc $::env(VIEWS_SDC)} message]
set output [sta::redirect_string_end]
puts -nonewline $output
if {$status} {
  stop "constraints not read ($message)"
}
if {[regexp -line {^(Warning|Error).*|\[(WARNING|ERROR).*} $output complaint]} {
  stop "constraints read with a complaint: $complaint"
}
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_property $clock name]
}
puts "views: clocks [join [lsort $clock_names] {, }]"

# Write the view
if {$task eq "sdc"} {
  write_sdc -no_timestamp $::env(VIEWS_FILE)
} else {
  write_timing_model -library_name ulcl_$corner -cell_name ulcl $::env(VIEWS_FILE)
}
if {![file exists $::env(VIEWS_FILE)] || [file size $::env(VIEWS_FILE)] == 0} {
  stop "$::env(VIEWS_FILE) not written"
}
puts "views: $task at $corner written"
