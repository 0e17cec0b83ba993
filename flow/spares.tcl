# Spare groups: placed and fixed on the floorplan, inputs tied, outputs open, before any placement

read_db $::env(FLOW_INPUT)
source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach $::env(SPARE_REACH)
set margin [expr {[info exists ::env(SPARE_MARGIN)] ? $::env(SPARE_MARGIN) : 4.0}]
set block_rows [expr {[info exists ::env(SPARE_ROWS)] ? $::env(SPARE_ROWS) : 4}]
set tie_loads [expr {[info exists ::env(SPARE_TIE_LOADS)] ? $::env(SPARE_TIE_LOADS) : 24}]
proc um {value} {
  expr {$value / double($::dbu)}
}

# group contents
# Cells go widest first into the shortest of the block's rows, with one free site between two
# cells and at the block's edges, and two where a padded cell (six or more signal pins) meets
# another padded cell or the edge. The padding rule then holds for every spare whatever stands
# next to the group.
set members {}
set ties {}
dict for {name count} $::env(SPARE_GROUP) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  regsub {x[0-9p]+$} [string tolower [lindex [split $name _] 0]] {} kind
  for {set index 0} {$index < $count} {incr index} {
    if {[string match TIELO* $name]} {
      lappend ties $master
    }
    lappend members [list $master $kind $index]
  }
}
if {![llength $ties]} {
  error "a spare group needs a TIELO cell of its own"
}
proc padded {master} {
  expr {[lsearch -exact $::rules_padded_masters [$master getName]] >= 0}
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lanes [lrepeat $block_rows {}]
set lane_end [lrepeat $block_rows 0]
set lane_last [lrepeat $block_rows ""]
foreach member [lsort -decreasing -integer -command {apply {{a b} {
  expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}
}}} $members] {
  set lane 0
  for {set index 1} {$index < $block_rows} {incr index} {
    if {[lindex $lane_end $index] < [lindex $lane_end $lane]} {
      set lane $index
    }
  }
  set master [lindex $member 0]
  set last [lindex $lane_last $lane]
  if {$last eq ""} {
    set gap [expr {1 + [padded $master]}]
  } else {
    set gap [expr {max(1, [padded $last] + [padded $master])}]
  }
  set x [expr {[lindex $lane_end $lane] + $gap * $site_width}]
  lset lanes $lane [concat [lindex $lanes $lane] [list [list {*}$member $x]]]
  lset lane_end $lane [expr {$x + [$master getWidth]}]
  lset lane_last $lane $master
}
set group_width 0
for {set lane 0} {$lane < $block_rows} {incr lane} {
  set last [lindex $lane_last $lane]
  set width [expr {[lindex $lane_end $lane] + (1 + ($last ne "" && [padded $last])) * $site_width}]
  set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {$block_rows * $row_height}]
puts [format "spares: a group holds %d cells in %d rows, %.3f x %.3f um" [llength $members] $block_rows \
  [um $group_width] [um $group_height]]

# rows and keep-outs
# Rows are keyed by their bottom edge. A stack of rows with the same span makes one area that
# the groups must reach. Fixed cells (taps), blockages of either kind and the fences stay clear.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set keepouts {}
set row_base [tcl::mathfunc::min {*}[dict keys $rows]]
proc keep_out {x0 y0 x1 y1} {
  set first [expr {$::row_base + (($y0 - $::row_base) / $::row_height) * $::row_height}]
  for {set y $first} {$y < $y1} {incr y $::row_height} {
    dict lappend ::keepouts $y [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

set areas {}
set stacks {}
dict for {y list} $rows {
  foreach entry $list {
    lassign $entry x0 x1
    dict lappend stacks "$x0 $x1" $y
  }
}
dict for {span ys} $stacks {
  lassign $span x0 x1
  set ys [lsort -integer $ys]
  set bottom [lindex $ys 0]
  set last $bottom
  foreach y [concat [lrange $ys 1 end] {{}}] {
    if {$y ne "" && $y == $last + $row_height} {
      set last $y
      continue
    }
    lappend areas [list $x0 $bottom $x1 [expr {$last + $row_height}]]
    set bottom $y
    set last $y
  }
}
puts "spares: [llength $areas] areas of rows"

# sample points
# Every area is sampled on a grid of a twentieth of the reach, with its corners, and each point
# must lie within reach of a group box. The margin covers the points between.
set step [expr {round($reach / 20.0 * $dbu)}]
set row_step [expr {max(1, round($reach / 20.0 * $dbu / $row_height)) * $row_height}]
set samples {}
foreach area $areas {
  lassign $area x0 y0 x1 y1
  for {set y [expr {$y0 + $row_height / 2}]} {$y < $y1} {incr y $row_step} {
    for {set x $x0} {$x < $x1} {incr x $step} {
      lappend samples $x $y
    }
    lappend samples $x1 $y
  }
  lappend samples $x0 [expr {$y1 - $row_height / 2}] $x1 [expr {$y1 - $row_height / 2}]
}
set sample_count [expr {[llength $samples] / 2}]
# A point between samples lies at most half a step along and half a step across from one.
set cover [expr {round($reach * $dbu - ($step + $row_step) / 2.0 - 0.5 * $dbu)}]
puts [format "spares: %d sample points, each within %.2f um of a group" $sample_count [um $cover]]

# placing a group
# A group's block takes rows stacked without a gap, each holding the block's width inside one
# row span and clear of every keep-out. The free place nearest the target is taken.
proc row_span_holds {y x0 x1} {
  if {![dict exists $::rows $y]} {
    return 0
  }
  set inside 0
  foreach entry [dict get $::rows $y] {
    if {[lindex $entry 0] <= $x0 && $x1 <= [lindex $entry 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $::keepouts $y]} {
    foreach range [dict get $::keepouts $y] {
      if {[lindex $range 0] < $x1 && $x0 < [lindex $range 1]} {
        return 0
      }
    }
  }
  return 1
}

proc block_fits {x y} {
  for {set lane 0} {$lane < $::block_rows} {incr lane} {
    if {![row_span_holds [expr {$y + $lane * $::row_height}] $x [expr {$x + $::group_width}]]} {
      return 0
    }
  }
  return 1
}

proc find_place {target_x target_y window} {
  set best ""
  set best_distance inf
  set x_origin [expr {round($target_x) - $::group_width / 2}]
  set y_origin [expr {round($target_y) - $::group_height / 2}]
  set limit [expr {round($window * $::dbu)}]
  foreach y [dict keys $::rows] {
    set dy [expr {abs($y - $y_origin)}]
    if {$dy > $limit || $dy >= $best_distance} continue
    foreach entry [dict get $::rows $y] {
      lassign $entry row_x0 row_x1
      set low [expr {max($row_x0, $x_origin - $limit)}]
      set high [expr {min($row_x1 - $::group_width, $x_origin + $limit)}]
      if {$low > $high} continue
      set start [expr {$row_x0 + (($low - $row_x0 + $::site_width - 1) / $::site_width) * $::site_width}]
      for {set x $start} {$x <= $high} {incr x $::site_width} {
        set distance [expr {$dy + abs($x - $x_origin)}]
        if {$distance >= $best_distance} continue
        if {[block_fits $x $y]} {
          set best [list $x $y]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

proc claim {x y} {
  keep_out [expr {$x - $::site_width}] $y [expr {$x + $::group_width + $::site_width}] \
    [expr {$y + $::group_height}]
}

# coverage
proc box_distance {box x y} {
  lassign $box x0 y0 x1 y1
  expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}
}

proc counts {boxes} {
  set limit $::cover
  set counts [lrepeat $::sample_count 0]
  set index 0
  foreach {x y} $::samples {
    set covered 0
    foreach box $boxes {
      if {[box_distance $box $x $y] <= $limit} {
        incr covered
      }
    }
    lset counts $index $covered
    incr index
  }
  return $counts
}

# first placement
# Each area that can hold a block is tiled with the fewest tiles whose centre reaches every
# point of the tile within the reach less the margin, and a block goes near each tile centre.
set boxes {}
set tile_reach [expr {round(($reach - $margin) * $dbu)}]
foreach area $areas {
  lassign $area x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  if {$width < $group_width + 2 * $site_width || $height < $group_height} continue
  set best ""
  for {set ny 1} {$ny <= 20} {incr ny} {
    set spare_reach [expr {$tile_reach - $height / (2.0 * $ny)}]
    if {$spare_reach <= 0} continue
    set nx [expr {int(ceil($width / (2.0 * $spare_reach)))}]
    if {$best eq "" || $nx * $ny < [lindex $best 0] * [lindex $best 1]} {
      set best [list $nx $ny]
    }
  }
  lassign $best nx ny
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      set place [find_place [expr {$x0 + ($i + 0.5) * $width / $nx}] [expr {$y0 + ($j + 0.5) * $height / $ny}] 15]
      if {$place eq ""} continue
      lassign $place x y
      claim $x $y
      lappend boxes [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]
    }
  }
}
puts "spares: [llength $boxes] groups from the tiles"

# Points still out of reach (in channels and narrow spans) get a block at the place that brings
# the most of them within the reach less the margin.
set added 0
while 1 {
  set counts [counts $boxes]
  set uncovered {}
  set index 0
  foreach {x y} $samples {
    if {[lindex $counts $index] == 0} {
      lappend uncovered $x $y
    }
    incr index
  }
  if {![llength $uncovered]} break
  if {$added >= 100} {
    error "[expr {[llength $uncovered] / 2}] sample points still out of reach after $added added groups"
  }
  lassign [lrange $uncovered 0 1] sx sy
  set best ""
  set best_gain 0
  set grid [expr {round(2.0 * $dbu)}]
  for {set dx -$tile_reach} {$dx <= $tile_reach} {set dx [expr {$dx + $grid}]} {
    set room [expr {$tile_reach - abs($dx)}]
    for {set dy -$room} {$dy <= $room} {set dy [expr {$dy + $grid}]} {
      set place [find_place [expr {$sx + $dx}] [expr {$sy + $dy}] 1]
      if {$place eq ""} continue
      lassign $place x y
      set box [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]
      if {[box_distance $box $sx $sy] > $tile_reach} continue
      set gain 0
      foreach {ux uy} $uncovered {
        if {[box_distance $box $ux $uy] <= $tile_reach} {
          incr gain
        }
      }
      if {$gain > $best_gain} {
        set best $place
        set best_gain $gain
      }
    }
  }
  if {$best eq ""} {
    error "no place for a group within reach of [um $sx] [um $sy]"
  }
  lassign $best x y
  claim $x $y
  lappend boxes [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]
  incr added
}
puts "spares: $added groups added for points out of reach"

# A group whose every point is also reached by another is dropped, last placed first.
set counts [counts $boxes]
set limit $cover
set kept {}
for {set index [expr {[llength $boxes] - 1}]} {$index >= 0} {incr index -1} {
  set box [lindex $boxes $index]
  set needed 0
  set sample 0
  foreach {x y} $samples {
    if {[box_distance $box $x $y] <= $limit && [lindex $counts $sample] < 2} {
      set needed 1
      break
    }
    incr sample
  }
  if {$needed} {
    set kept [linsert $kept 0 $box]
    continue
  }
  set sample 0
  foreach {x y} $samples {
    if {[box_distance $box $x $y] <= $limit} {
      lset counts $sample [expr {[lindex $counts $sample] - 1}]
    }
    incr sample
  }
}
puts "spares: [expr {[llength $boxes] - [llength $kept]}] groups dropped as redundant"
set boxes [lsort -integer -index 0 [lsort -integer -index 1 $kept]]

# worst sample distance with the final groups
set worst 0
foreach {x y} $samples {
  set nearest inf
  foreach box $boxes {
    set nearest [expr {min($nearest, [box_distance $box $x $y])}]
  }
  set worst [expr {max($worst, $nearest)}]
}
if {$worst > $limit} {
  error [format "a row point stands %.2f um from the nearest group, over %.2f um" [um $worst] [um $cover]]
}

# cells, ties and record
# Every input of a group goes to one of its TIELO cells in turn, a tie taking at most
# SPARE_TIE_LOADS inputs. Clock pins are tied too, so that the tree never sees a spare flop.
set record [open $::env(FLOW_RESULTS)/2_spares.tsv w]
puts $record "instance\tmaster\tgroup\tx_um\ty_um\torient"
set group_index 0
set spare_count 0
foreach box $boxes {
  lassign $box x y
  set group [format g%02d $group_index]
  set insts {}
  set tie_insts {}
  for {set lane 0} {$lane < $block_rows} {incr lane} {
    set row_y [expr {$y + $lane * $row_height}]
    set orient [lindex [lindex [dict get $rows $row_y] 0] 2]
    foreach member [lindex $lanes $lane] {
      lassign $member master kind index offset
      set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$index]
      $inst setOrient $orient
      $inst setLocation [expr {$x + $offset}] $row_y
      $inst setPlacementStatus FIRM
      if {[string match TIELO* [$master getName]]} {
        lappend tie_insts $inst
      } else {
        lappend insts $inst
      }
      puts $record [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [$master getName] $group \
        [um [expr {$x + $offset}]] [um $row_y] $orient]
      incr spare_count
    }
  }
  set inputs {}
  foreach inst $insts {
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] || ([$term getIoType] eq "INPUT" && [[$term getMTerm] getSigType] eq "CLOCK")} {
        lappend inputs $term
      }
    }
  }
  set needed [expr {int(ceil([llength $inputs] / double($tie_loads)))}]
  if {$needed > [llength $tie_insts]} {
    error "$group has [llength $inputs] inputs for [llength $tie_insts] TIELO cells of $tie_loads loads"
  }
  set nets {}
  set index 0
  foreach tie $tie_insts {
    set net [odb::dbNet_create $block spare_${group}_lo_$index]
    foreach term [$tie getITerms] {
      if {[$term isOutputSignal]} {
        $term connect $net
      }
    }
    lappend nets $net
    incr index
  }
  set index 0
  foreach term $inputs {
    $term connect [lindex $nets [expr {$index % [llength $nets]}]]
    incr index
  }

  # Repair, resizing and buffering pass over cells and nets kept untouched.
  foreach inst [concat $insts $tie_insts] {
    $inst setDoNotTouch 1
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  incr group_index
}
close $record

set cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} continue
  incr cells
}
puts [format "spares: %d groups, %d cells, %.2f%% of the %d cells now in the netlist, worst row point %.2f um from a group" \
  $group_index $spare_count [expr {100.0 * $spare_count / $cells}] $cells [um $worst]]

write_db $::env(FLOW_OUTPUT)
