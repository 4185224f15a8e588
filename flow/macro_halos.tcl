# Macro keep-outs

# Block placement within the halo of every macro, since the macro placer counts any blockage
# made before it runs against the free area.
set halo $::env(MACRO_ROWS_HALO_X)
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $halo}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]]
}

# Keep the middle of the template pair's shared channel free of logic, so that
# the pins' wires can leave southwards. A soft blockage stops global placement
# there but lets legalization and repair use it, where a partial one left 4,764
# cells that detailed placement could not legalize. The 4 um next to each macro
# stay open for tie cells and the flops that the pins feed.
set wide_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend wide_macros [$inst getBBox]
  }
}
set margin 4.0
foreach west $wide_macros {
  foreach east $wide_macros {
    set gap [expr {[$east xMin] - [$west xMax]}]
    if {[$west yMin] == [$east yMin] && $gap > 0 && $gap < [ord::microns_to_dbu 50.0]} {
      create_blockage -soft -region [list \
        [expr {[ord::dbu_to_microns [$west xMax]] + $halo + $margin}] [ord::dbu_to_microns [$west yMin]] \
        [expr {[ord::dbu_to_microns [$east xMin]] - $halo - $margin}] [ord::dbu_to_microns [$west yMax]]]
    }
  }
}
