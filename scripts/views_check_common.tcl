# Shared read-back steps

# Return {name direction} for every port bit of module ulcl in FILE. Any
# declaration in the port list that does not read as one input or output,
# with an optional [high:low] range, is an error.
proc views_rtl_ports {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -indices {\mmodule\s+ulcl\s*\(} $text start]
      || [set end [string first ");" $text [lindex $start 1]]] < 0} {
    error "no port list of module ulcl in $file"
  }
  set header [string range $text [expr {[lindex $start 1] + 1}] [expr {$end - 1}]]

  # Drop comments, then split at the commas
  regsub -all {/\*.*?\*/} $header " " header
  regsub -all {//[^\n]*} $header " " header
  set ports {}
  foreach declaration [split $header ,] {
    set declaration [string trim $declaration]
    if {![regexp {^(input|output)\s+(?:logic\s+|wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_][A-Za-z0-9_]*)$} \
            $declaration -> direction high low name]} {
      error "unparsed port declaration '$declaration' in $file"
    }
    if {$high eq ""} {
      lappend ports [list $name $direction]
      continue
    }
    set step [expr {$high >= $low ? -1 : 1}]
    for {set bit $high} {$bit != $low + $step} {incr bit $step} {
      lappend ports [list "$name\[$bit\]" $direction]
    }
  }
  return $ports
}

# Read the netlist and link it to the Liberty of CORNER without black boxes
# (views_liberty.tcl reads the Liberty).
# Return what the reader and the linker complained about, one line each.
proc views_link_netlist {netlist corner} {
  views_read_liberty $corner
  if {![file readable $netlist]} {
    error "$netlist not readable"
  }
  sta::redirect_string_begin
  set status [catch {
    read_verilog $netlist
    set linked [link_design -no_black_boxes ulcl]
  } message]
  set output [sta::redirect_string_end]
  set complaints {}
  foreach line [split $output \n] {
    if {[regexp {^(Warning|Error)|\[(WARNING|ERROR|CRITICAL)} $line]} {
      lappend complaints $line
    }
  }
  if {$status} {
    lappend complaints "netlist not read ($message)"
  } elseif {!$linked} {
    lappend complaints "netlist not linked"
  }
  return $complaints
}
