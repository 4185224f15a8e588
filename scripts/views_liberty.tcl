# Cell and SRAM Liberty of one corner

# Return the files that the flow reads at CORNER (SS, TT or FF): the NLDM
# cell views of every Vt in flow/config.mk, then the SRAM views, which are
# typical only and so stand in at every corner.
proc views_liberty_files {corner} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set liberty_dir $flow_home/platforms/asap7/lib/NLDM
  if {$corner ni {SS TT FF}} {
    error "corner $corner is not one of SS, TT, FF"
  }

  # Name the releases as the platform does, because SIMPLE RVT FF ships a second one
  set release [dict create AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123]
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set stem $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $release $group]
      if {$group eq "SEQ"} {
        set file $stem.lib
      } else {
        set file $stem.lib.gz
      }
      lappend files $file
    }
  }
  foreach master {fakeram7_2048x39 fakeram_256x128 fakeram7_64x256} {
    lappend files $liberty_dir/$master.lib
  }

  foreach file $files {
    if {![file readable $file]} {
      error "$file not readable"
    }
  }
  return $files
}

proc views_read_liberty {corner} {
  foreach file [views_liberty_files $corner] {
    read_liberty $file
  }
}
