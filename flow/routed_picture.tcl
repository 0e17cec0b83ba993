# Small picture of a routed layout, from its DEF, for the run records. The supply wires above the
# signal layers (above PICTURE_TOP_LAYER) would cover the whole level, so they are taken out of
# this session's copy before the picture is drawn; vias that reach above that layer go too.

set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_INPUT)

# supply shapes above the top signal layer
if {[info exists ::env(PICTURE_TOP_LAYER)] && $::env(PICTURE_TOP_LAYER) ne ""} {
  set top [[ord::get_db_tech] findLayer $::env(PICTURE_TOP_LAYER)]
  if {$top eq "NULL"} {
    error "picture: no layer $::env(PICTURE_TOP_LAYER)"
  }
  set top_level [$top getRoutingLevel]
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set level [[$via getTopLayer] getRoutingLevel]
        } else {
          set level [[$box getTechLayer] getRoutingLevel]
        }
        if {$level > $top_level} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  puts "picture: $removed supply shapes above $::env(PICTURE_TOP_LAYER) left out"
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(FLOW_OUTPUT)
