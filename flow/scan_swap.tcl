# Scan flop swap

# Swap every D flop for its scan twin by odb, since scan_replace crashes on ASAP7.
# SE follows scan_en and SI loops back from the flop's own QN, which leaves the function
# unchanged until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "ULCL scan: net scan_en not found"
}

# Rebuild each flop as its twin under the same name, since swapMaster needs equal pins
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} $master_name -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "ULCL scan: no scan twin for $name ($master_name)"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set loop_net [dict get $nets QN]
  if {$loop_net eq "NULL"} {
    set loop_net $scan_enable
  }
  [$scan_flop findITerm SI] connect $loop_net
  incr swapped
}

# Leave no flop without scan
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
puts "ULCL scan: $swapped flops swapped to SDFH"
if {[llength $plain] > 0} {
  error "ULCL scan: [llength $plain] flops without scan, first [lrange $plain 0 4]"
}
