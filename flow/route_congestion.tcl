# Routing with recorded overflow

# Pass -allow_congestion to every later global route and antenna repair.
# Each call re-reads its own flags, so the flow's incremental routes after
# repair, and the antenna repair after detailed routing, would otherwise
# reroute for up to 31 rounds over the overflow that the first route left
# and then stop the stage. The overflow is reported by the first route.
if {[llength [info commands ::ulcl_global_route]] == 0} {
  rename ::global_route ::ulcl_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args && "-start_incremental" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::ulcl_global_route {*}$args]
  }
  rename ::repair_antennas ::ulcl_repair_antennas
  proc ::repair_antennas {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::ulcl_repair_antennas {*}$args]
  }
}
