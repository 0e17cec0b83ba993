# Vias on the SRAMs' M4 supply bars, remade with an M4 enclosure that meets the width rule alone

# pdngen gives each via on a bar an M4 enclosure exactly as tall as the bar (0.096 um), an even
# multiple of the minimum width, which M4.W.3 forbids. Where the bar is drawn the two merge, but
# the bank's GDS holds no SRAM layout, so at the top every enclosure of the bank's grid stands alone
# and is marked. Each such via is replaced by one whose M4 is one minimum width shorter (0.072 um),
# flush with the bar's upper edge so that both edges stay on the M4 grid, and with a single row of
# cuts in its middle. Two rows of cuts would need 0.082 um.
proc replace_bar_vias {block} {
  set m4 [[ord::get_db_tech] findLayer M4]
  set unit [$m4 getWidth]
  set replacements {}
  set offsets {}
  foreach via [$block getVias] {
    if {[[$via getBottomLayer] getName] ne "M4"} continue
    set cuts {}
    set enclosure ""
    set top ""
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq $m4} {
        set enclosure $box
      } elseif {[$layer getType] eq "CUT"} {
        lappend cuts $box
      } else {
        set top $box
      }
    }
    set height [expr {[$enclosure yMax] - [$enclosure yMin]}]
    if {$height % (2 * $unit) != 0} continue

    # one row of the via's own cut columns
    set new_top [$enclosure yMax]
    set new_bottom [expr {$new_top - $height + $unit}]
    set middle [expr {($new_bottom + $new_top) / 2}]
    set cut_height [expr {[[lindex $cuts 0] yMax] - [[lindex $cuts 0] yMin]}]
    set cut_low [expr {$middle - $cut_height / 2}]
    set cut_high [expr {$cut_low + $cut_height}]
    set rows_low [tcl::mathfunc::min {*}[lmap cut $cuts {$cut yMin}]]
    set rows_high [tcl::mathfunc::max {*}[lmap cut $cuts {$cut yMax}]]
    set margin [expr {min([$top yMax] - $rows_high, $rows_low - [$top yMin])}]
    set columns [lsort -unique -integer -stride 2 [concat {*}[lmap cut $cuts {list [$cut xMin] [$cut xMax]}]]]

    # The new via is drawn about its cut row and placed that much higher, since sign-off
    # found the cuts of an off-centre via missing from the GDS.
    set new [odb::dbVia_create $block "[$via getName]_bar"]
    odb::dbBox_create $new $m4 [$enclosure xMin] [expr {$new_bottom - $middle}] \
      [$enclosure xMax] [expr {$new_top - $middle}]
    odb::dbBox_create $new [$top getTechLayer] [$top xMin] [expr {$cut_low - $margin - $middle}] \
      [$top xMax] [expr {$cut_high + $margin - $middle}]
    set cut_layer [[lindex $cuts 0] getTechLayer]
    foreach {left right} $columns {
      odb::dbBox_create $new $cut_layer $left [expr {$cut_low - $middle}] $right [expr {$cut_high - $middle}]
    }
    dict set offsets [$via getName] $middle
    dict set replacements [$via getName] $new
  }

  # placed copies
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL" || ![dict exists $replacements [$via getName]]} continue
        lassign [$box getViaXY] x y
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        set y [expr {$y + [dict get $offsets [$via getName]]}]
        odb::dbSBox_create $swire [dict get $replacements [$via getName]] $x $y $shape
        incr count
      }
    }
  }
  puts "pdn: $count vias on M4 bars remade from [dict size $replacements] kinds"
}
