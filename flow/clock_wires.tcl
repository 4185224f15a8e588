# Clock wires held through the ECO's detailed routes
#
# The ECO's and the fix round's detailed routes start from a routed database.
# Detailed routing rips up any net with wires that a DRC marker touches, and
# in run release-1.6b it rerouted the wide net clk_band_east_net (1,782 to
# 3,720 ohm on the extraction) though no step had listed it: the latest core
# sink at SS moved from 334.6 to 355.3 ps. The router reads a net whose wire
# is of type FIXED as fixed and does not rip it up, so the route steps rewrite
# the wire of every clock net that keeps its wires as FIXED before routing
# (ulcl_fix_clock_wires), and compare each one after routing with what it was
# (ulcl_check_clock_wires).
#
# The router reads a routed net's segments at the layer's default width: the
# wire keeps the net's rule, not each segment's width. The wide rule's
# segments (96 nm on M6 and M7) read as 32 nm, so the ECO and fix routes of
# run release-1.6b laid new nets 64 nm beside them, where the spacing table
# asks 72 nm beside a wire over 33 nm wide, and sign-off found three such
# gaps. For the route, each wide segment gets a rectangle of its drawn size
# in the wire (ulcl_wide_rects), so the router sees the real edges; after
# the route the wires are encoded again as they were, and every spacing
# marker that names a wide net is reported (ulcl_wide_spacing).

# The wire of a net as a list of operations, one list element each, with the
# junction ids of its points and vias kept so that it can be encoded again
proc ulcl_wire_ops {wire} {
  set ops {}
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  while {[set op [$dec next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op {
      0 {
        set layer [$dec getLayer]
        set type [$dec getWireType]
        set rule {}
        if {[$dec peek] == $odb::dbWireDecoder_RULE} {
          $dec next
          set rule [$dec getRule]
        }
        lappend ops [list path $layer $type $rule]
      }
      1 {
        set jv [$dec getJunctionValue]
        set type [$dec getWireType]
        set rule {}
        if {[$dec peek] == $odb::dbWireDecoder_RULE} {
          $dec next
          set rule [$dec getRule]
        }
        lappend ops [list junction $jv $type $rule]
      }
      2 - 3 {
        set kind [expr {$op == 2 ? "short" : "vwire"}]
        set jv [$dec getJunctionValue]
        set layer [$dec getLayer]
        set type [$dec getWireType]
        set rule {}
        if {[$dec peek] == $odb::dbWireDecoder_RULE} {
          $dec next
          set rule [$dec getRule]
        }
        lappend ops [list $kind $jv $layer $type $rule]
      }
      4 {
        if {[$dec getProperty] != 0} {
          error "ULCL clock wires: point with a property in [[$wire getNet] getName]"
        }
        lappend ops [list point [$dec getJunctionId] {*}[$dec getPoint]]
      }
      5 {
        if {[$dec getProperty] != 0} {
          error "ULCL clock wires: point with a property in [[$wire getNet] getName]"
        }
        lappend ops [list point_ext [$dec getJunctionId] {*}[$dec getPoint_ext]]
      }
      6 {
        lappend ops [list via [$dec getJunctionId] [$dec getVia]]
      }
      7 {
        lappend ops [list tech_via [$dec getJunctionId] [$dec getTechVia]]
      }
      8 {
        # getRect has no Tcl binding: the four offsets are the data of the
        # rectangle's operation and the three operands after it
        set j [$dec getJunctionId]
        lappend ops [list rect [$wire getData $j] [$wire getData [expr {$j + 1}]] \
          [$wire getData [expr {$j + 2}]] [$wire getData [expr {$j + 3}]]]
      }
      9 {
        lappend ops [list iterm [$dec getITerm]]
      }
      10 {
        lappend ops [list bterm [$dec getBTerm]]
      }
      default {
        error "ULCL clock wires: operation $op not handled in [[$wire getNet] getName]"
      }
    }
  }
  return $ops
}

# The operations without junction ids or wire types, for comparing two wires
proc ulcl_wire_shape {ops} {
  set shape {}
  set ids {}
  set n 0
  foreach op $ops {
    switch -- [lindex $op 0] {
      path {
        lappend shape [list path [[lindex $op 1] getName] [lindex $op 3]]
      }
      junction {
        lappend shape [list junction [dict get $ids [lindex $op 1]] [lindex $op 3]]
      }
      short - vwire {
        lappend shape [list [lindex $op 0] [dict get $ids [lindex $op 1]] [[lindex $op 2] getName] [lindex $op 4]]
      }
      point - point_ext - via - tech_via {
        dict set ids [lindex $op 1] [incr n]
        lappend shape [list [lindex $op 0] {*}[lrange $op 2 end]]
      }
      default {
        lappend shape $op
      }
    }
  }
  return $shape
}

# Encode a wire again from its operations, every path of the given type
proc ulcl_wire_encode {wire ops type} {
  set enc [odb::dbWireEncoder]
  $enc begin $wire
  set ids {}
  foreach op $ops {
    switch -- [lindex $op 0] {
      path {
        lassign $op - layer - rule
        if {$rule eq ""} {
          $enc newPath $layer $type
        } else {
          $enc newPath $layer $type $rule
        }
      }
      junction {
        lassign $op - jv - rule
        if {$rule eq ""} {
          $enc newPath [dict get $ids $jv] $type
        } else {
          $enc newPath [dict get $ids $jv] $type $rule
        }
      }
      short {
        lassign $op - jv layer - rule
        if {$rule eq ""} {
          $enc newPathShort [dict get $ids $jv] $layer $type
        } else {
          $enc newPathShort [dict get $ids $jv] $layer $type $rule
        }
      }
      vwire {
        lassign $op - jv layer - rule
        if {$rule eq ""} {
          $enc newPathVirtualWire [dict get $ids $jv] $layer $type
        } else {
          $enc newPathVirtualWire [dict get $ids $jv] $layer $type $rule
        }
      }
      point {
        lassign $op - id x y
        dict set ids $id [$enc addPoint $x $y]
      }
      point_ext {
        lassign $op - id x y ext
        # three integers select the form with an extension (the Tcl binding
        # takes no fourth argument)
        dict set ids $id [$enc addPoint $x $y $ext]
      }
      via {
        dict set ids [lindex $op 1] [$enc addVia [lindex $op 2]]
      }
      tech_via {
        dict set ids [lindex $op 1] [$enc addTechVia [lindex $op 2]]
      }
      rect {
        $enc addRect {*}[lrange $op 1 end]
      }
      iterm {
        $enc addITerm [lindex $op 1]
      }
      bterm {
        $enc addBTerm [lindex $op 1]
      }
    }
  }
  $enc end
}

# A rectangle of drawn size for every segment of a path whose rule is wider
# than the layer's default width, each as a path of its own (a point and a
# rectangle about it), as operations to append to the wire
proc ulcl_wide_rects {ops} {
  set extra {}
  set wide 0
  set last {}
  set n 0
  foreach op $ops {
    switch -- [lindex $op 0] {
      path {
        lassign $op - layer - rule
        set wide [expr {$rule ne "" && [$rule getWidth] > [$layer getWidth]}]
        set half [expr {$wide ? [$rule getWidth] / 2 : 0}]
        set last {}
      }
      junction - short - vwire {
        error "ULCL clock wires: [lindex $op 0] paths are not handled in wide nets"
      }
      point - point_ext {
        set x [lindex $op 2]
        set y [lindex $op 3]
        set ext [expr {[lindex $op 0] eq "point_ext" ? [lindex $op 4] : $half}]
        if {$wide && $last ne ""} {
          lassign $last x0 y0 e0
          if {$x0 == $x} {
            set lo [expr {min($y0, $y)}]
            set hi [expr {max($y0, $y)}]
            set elo [expr {$y0 <= $y ? $e0 : $ext}]
            set ehi [expr {$y0 <= $y ? $ext : $e0}]
            set box [list [expr {-$half}] [expr {$lo - $elo - $y0}] $half [expr {$hi + $ehi - $y0}]]
          } elseif {$y0 == $y} {
            set lo [expr {min($x0, $x)}]
            set hi [expr {max($x0, $x)}]
            set elo [expr {$x0 <= $x ? $e0 : $ext}]
            set ehi [expr {$x0 <= $x ? $ext : $e0}]
            set box [list [expr {$lo - $elo - $x0}] [expr {-$half}] [expr {$hi + $ehi - $x0}] $half]
          } else {
            error "ULCL clock wires: diagonal segment in a wide net"
          }
          lappend extra [list path $layer FIXED $rule] [list point r[incr n] $x0 $y0] [list rect {*}$box]
        }
        set last [list $x $y $ext]
      }
      via - tech_via {
        set last {}
        set wide 0
      }
    }
  }
  return $extra
}

# Rewrite the wire of every clock net that has one as FIXED, with the wide
# segments' rectangles, and keep each one's shape in ::ulcl_clock_wire for the
# check after routing and the wide nets' own operations in ::ulcl_wide_ops for
# the restore. Stops if a rewritten wire decodes to anything but what it was.
proc ulcl_fix_clock_wires {block} {
  array unset ::ulcl_clock_wire
  array unset ::ulcl_wide_ops
  set count 0
  set rects 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    set ops [ulcl_wire_ops $wire]
    if {[$net getNonDefaultRule] ne "NULL"} {
      set ::ulcl_wide_ops([$net getName]) $ops
      set extra [ulcl_wide_rects $ops]
      incr rects [expr {[llength $extra] / 3}]
      lappend ops {*}$extra
    }
    set shape [ulcl_wire_shape $ops]
    ulcl_wire_encode $wire $ops FIXED
    set again [ulcl_wire_ops [$net getWire]]
    if {[ulcl_wire_shape $again] ne $shape} {
      error "ULCL clock wires: [$net getName] decodes differently once rewritten as FIXED"
    }
    foreach op $again {
      if {[lindex $op 0] in {path junction} && [lindex $op 2] ne "FIXED"} {
        error "ULCL clock wires: [$net getName] has a [lindex $op 2] path once rewritten"
      }
    }
    set ::ulcl_clock_wire([$net getName]) $shape
    incr count
  }
  puts "ULCL clock wires: $count clock nets with wires held as FIXED for detailed routing,\
    [array size ::ulcl_wide_ops] wide nets with $rects rectangles of their drawn segments"
  return $count
}

# After routing: the wide nets' wires as they were before the rectangles
# (FIXED), checked by decoding
proc ulcl_restore_wide_wires {block} {
  foreach name [array names ::ulcl_wide_ops] {
    set net [$block findNet $name]
    ulcl_wire_encode [$net getWire] $::ulcl_wide_ops($name) FIXED
    if {[ulcl_wire_shape [ulcl_wire_ops [$net getWire]]] ne [ulcl_wire_shape $::ulcl_wide_ops($name)]} {
      error "ULCL clock wires: $name decodes differently once restored"
    }
  }
  puts "ULCL clock wires: [array size ::ulcl_wide_ops] wide nets restored without the rectangles"
}

# The router's DRC check about each wide net (with the rectangles in place):
# every marker that names a wide net, written to a file. Returns the other
# nets those markers name.
proc ulcl_wide_spacing {block file} {
  set found {}
  set others {}
  set i 0
  foreach name [lsort [array names ::ulcl_wide_ops]] {
    set xs {}
    set ys {}
    foreach op $::ulcl_wide_ops($name) {
      if {[lindex $op 0] in {point point_ext}} {
        lappend xs [lindex $op 2]
        lappend ys [lindex $op 3]
      }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set d [ord::microns_to_dbu 0.5]
    set box [list [expr {[lindex $xs 0] - $d}] [expr {[lindex $ys 0] - $d}] [expr {[lindex $xs end] + $d}] [expr {[lindex $ys end] + $d}]]
    set rpt $file.[incr i]
    drt::check_drc -box $box -output_file $rpt -marker_name ulcl_wide_$i
    set f [open $rpt]
    set text [read $f]
    close $f
    file delete $rpt
    # A marker: "violation type: T", "srcs: net:A net:B", "bbox = ... on Layer L"
    foreach {- type srcs where} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
      set nets [lmap src $srcs {string range $src 4 end}]
      if {"net:$name" ni $srcs} {
        continue
      }
      lappend found "$type: [join $nets { and }] at $where"
      foreach other $nets {
        if {$other ne $name && ![info exists ::ulcl_wide_ops($other)]} {
          lappend others $other
        }
      }
    }
  }
  set f [open $file w]
  puts $f "# Router DRC markers that name a wide clock net: [llength $found]"
  if {[llength $found]} {
    puts $f [join $found \n]
  }
  close $f
  puts "ULCL clock wires: [llength $found] DRC markers name a wide clock net"
  return [lsort -unique $others]
}

# After routing: every held clock net keeps its wire, shape for shape.
# Returns the names of those that changed (and writes them to a file).
proc ulcl_check_clock_wires {block file} {
  set changed {}
  foreach name [lsort [array names ::ulcl_clock_wire]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [set wire [$net getWire]] eq "NULL"} {
      lappend changed "$name lost"
      continue
    }
    if {[ulcl_wire_shape [ulcl_wire_ops $wire]] ne $::ulcl_clock_wire($name)} {
      set rule [$net getNonDefaultRule]
      lappend changed "$name changed[expr {$rule ne "NULL" ? " (wide rule)" : ""}]"
    }
  }
  set f [open $file w]
  puts $f "# Clock nets held as FIXED whose wire changed in detailed routing: [llength $changed] of [array size ::ulcl_clock_wire]"
  if {[llength $changed]} {
    puts $f [join $changed \n]
  }
  close $f
  puts "ULCL clock wires: [llength $changed] of [array size ::ulcl_clock_wire] held clock nets changed in detailed routing"
  return $changed
}
