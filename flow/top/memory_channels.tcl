# Memory grid straps across the RwD FIFO channels

# The band's M6 straps stop at each memory's halo, so a cell in a channel between two memories was fed
# through several um of a 0.12 um M5 strap, and the memory clock drivers there set the top's VSS
# drop (1.87% on two layouts). Each M6 strap of the memory grid is
# therefore carried across the channel to the same strap of the next memory in the row, and joined to
# every core M5 strap and M7 strap of its own net that it crosses there. The V6 arrays are the memory
# grid's own, at its cut pitch. The V5 arrays copy the grid's wide V5 for a 0.12 um M5 strap, with
# cuts as long as the M6 strap is wide (0.544 um, a class of the kit).
set m6 [[ord::get_db_tech] findLayer M6]
set shapes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict lappend shapes "$net [[$box getTechLayer] getName]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set box [$inst getBBox]
  lappend memories [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set memories [lsort -integer -index 0 $memories]
set widest_channel [expr {2 * [[[ord::get_db] findMaster fakeregfile_64x64] getWidth]}]
set spacing [ord::microns_to_dbu 0.1]

set v6_vias {}
foreach via [$block getVias] {
  if {[$via getBottomLayer] ne $m6} continue
  set height 0
  set width 0
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer eq "M6"} { set height [expr {[$box yMax] - [$box yMin]}] }
    if {$layer eq "M7"} { set width [expr {[$box xMax] - [$box xMin]}] }
  }
  dict set v6_vias "$height $width" $via
}

set v5_vias {}
set straps 0
set joins 0
foreach left $memories {
  lassign $left left_x1 low left_x2 high
  set right ""
  foreach other $memories {
    if {[lindex $other 1] == $low && [lindex $other 3] == $high && [lindex $other 0] > $left_x2} {
      set right $other
      break
    }
  }
  if {$right eq "" || [lindex $right 0] - $left_x2 > $widest_channel} continue
  lassign $right right_x1 - right_x2 -

  foreach net {VDD VSS} {
    set other_net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    set ends {}
    foreach shape [dict get $shapes "$net M6"] {
      lassign $shape x1 y1 x2 y2
      if {$y1 < $low || $y2 > $high} continue
      if {$x1 >= $left_x1 && $x2 <= $left_x2} { dict set ends "$y1 $y2" west $x2 }
      if {$x1 >= $right_x1 && $x2 <= $right_x2} { dict set ends "$y1 $y2" east $x1 }
    }
    dict for {span end} $ends {
      if {![dict exists $end west] || ![dict exists $end east]} continue
      lassign $span y1 y2
      set x1 [dict get $end west]
      set x2 [dict get $end east]

      # keep clear of other supply shapes on M6
      set clear 1
      foreach key [list "$other_net M6" "$net M6"] {
        foreach shape [dict get $shapes $key] {
          lassign $shape sx1 sy1 sx2 sy2
          if {$key eq "$net M6" && ($sx2 == $x1 || $sx1 == $x2) && $sy1 == $y1 && $sy2 == $y2} continue
          if {$sx1 < $x2 + $spacing && $sx2 > $x1 - $spacing && $sy1 < $y2 + $spacing && $sy2 > $y1 - $spacing} {
            set clear 0
          }
        }
      }
      if {!$clear} continue

      set swire [lindex [[$block findNet $net] getSWires] 0]
      odb::dbSBox_create $swire $m6 $x1 $y1 $x2 $y2 STRIPE
      incr straps
      set middle [expr {($y1 + $y2) / 2}]
      set height [expr {$y2 - $y1}]

      foreach shape [dict get $shapes "$net M5"] {
        lassign $shape sx1 sy1 sx2 sy2
        if {$sx1 <= $x1 || $sx2 >= $x2 || $sy1 > $y1 || $sy2 < $y2} continue
        set width [expr {$sx2 - $sx1}]
        if {![dict exists $v5_vias "$width $height"]} {
          set model ""
          foreach via [$block getVias] {
            if {[[$via getBottomLayer] getName] ne "M5" || [[$via getTopLayer] getName] ne "M6"} continue
            set fits 0
            set long 1
            foreach box [$via getBoxes] {
              set layer [$box getTechLayer]
              if {[$layer getName] eq "M5" && [$box xMax] - [$box xMin] == $width} { set fits 1 }
              if {[$layer getType] eq "CUT" && [$box yMax] - [$box yMin] < $width} { set long 0 }
            }
            if {$fits && $long} { set model $via }
          }
          if {$model eq ""} continue
          set via [odb::dbVia_create $block "channel_v5_${width}_${height}"]
          foreach box [$model getBoxes] {
            odb::dbBox_create $via [$box getTechLayer] [$box xMin] [expr {-$height / 2}] [$box xMax] [expr {$height / 2}]
          }
          dict set v5_vias "$width $height" $via
        }
        odb::dbSBox_create $swire [dict get $v5_vias "$width $height"] [expr {($sx1 + $sx2) / 2}] $middle STRIPE
        incr joins
      }

      foreach shape [dict get $shapes "$net M7"] {
        lassign $shape sx1 sy1 sx2 sy2
        if {$sx1 <= $x1 || $sx2 >= $x2 || $sy1 > $y1 || $sy2 < $y2} continue
        set key "$height [expr {$sx2 - $sx1}]"
        if {![dict exists $v6_vias $key]} continue
        odb::dbSBox_create $swire [dict get $v6_vias $key] [expr {($sx1 + $sx2) / 2}] $middle STRIPE
        incr joins
      }
    }
  }
}
puts "pdn: $straps M6 straps across memory channels, $joins vias to M5 and M7"
