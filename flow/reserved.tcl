# Reserved tracks of a level and the shapes that a layout puts on their layers

# Regions where a level keeps reserved tracks. A partition keeps its own over its die. The top
# keeps its own over its die and, over each partition that it places (FLOW_PARTITIONS names their
# masters), that partition's tracks in the top's frame. A region is a dict of the layer, the axis
# across its tracks, the first track's centre and the step between tracks in that axis, and the
# region's box, all in database units.
proc reserved_regions {block role} {
  global rules_reserved_tracks
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set regions [list [reserved_region [dict get $rules_reserved_tracks $role] $dbu 0 0 \
    [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die]]
  if {$role ne "top"} {
    return $regions
  }
  set partitions [expr {[info exists ::env(FLOW_PARTITIONS)] ? $::env(FLOW_PARTITIONS) : ""}]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $partitions [[$inst getMaster] getName]] < 0} continue
    if {[$inst getOrient] ne "R0"} {
      error "reserved: [$inst getName] is placed [$inst getOrient], and its tracks are known in R0 only"
    }
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    lappend regions [reserved_region [dict get $rules_reserved_tracks partition] $dbu $x $y \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$inst getName]]
  }
  return $regions
}

proc reserved_region {setting dbu x y box name} {
  set vertical [expr {[dict get $setting axis] eq "x"}]
  set pitch [expr {round([dict get $setting pitch] * $dbu)}]
  set offset [expr {round([dict get $setting offset] * $dbu) + ($vertical ? $x : $y)}]
  dict create name $name layer [dict get $setting layer] vertical $vertical pitch $pitch \
    offset $offset step [expr {[dict get $setting every] * $pitch}] box $box
}

# Centres of a region's tracks that lie inside its box
proc reserved_centres {region} {
  lassign [dict get $region box] x0 y0 x1 y1
  lassign [expr {[dict get $region vertical] ? [list $x0 $x1] : [list $y0 $y1]}] low high
  set offset [dict get $region offset]
  set step [dict get $region step]
  set centre [expr {$offset + int(ceil(($low - $offset) / double($step))) * $step}]
  set centres {}
  for {} {$centre <= $high} {incr centre $step} {
    lappend centres $centre
  }
  return $centres
}

# Whether a region's tracks lie on the level's own tracks of the layer
proc reserved_on_grid {block region} {
  set layer [[ord::get_db_tech] findLayer [dict get $region layer]]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return 0
  }
  set patterns [expr {[dict get $region vertical] ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
  foreach centre [reserved_centres $region] {
    set found 0
    for {set index 0} {$index < $patterns} {incr index} {
      if {[dict get $region vertical]} {
        lassign [$grid getGridPatternX $index] origin count pitch
      } else {
        lassign [$grid getGridPatternY $index] origin count pitch
      }
      set steps [expr {($centre - $origin) / double($pitch)}]
      if {$steps >= 0 && $steps <= $count - 1 && $steps == round($steps)} {
        set found 1
        break
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}

# Boxes of a via on one layer, placed at the via's origin
proc reserved_via_boxes {via layer x y} {
  set found {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
    lappend found [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $found
}

# Shapes of every net on one layer: routed wires and vias, supply wires and vias. Each is a list
# of the net's name and the box.
proc reserved_net_shapes {block layer} {
  set shapes {}
  foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set iterator [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          foreach box [reserved_via_boxes $via $layer {*}[$shape getViaXY]] {
            lappend shapes [list $name {*}$box]
          }
        } elseif {[[$shape getTechLayer] getName] eq $layer} {
          lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          foreach via_box [reserved_via_boxes $via $layer {*}[$box getViaXY]] {
            lappend shapes [list $name {*}$via_box]
          }
        } elseif {[[$box getTechLayer] getName] eq $layer} {
          lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

# Shapes of the level's pins and of its macros' pins and obstructions on one layer
proc reserved_fixed_shapes {block layer} {
  set shapes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
          lappend shapes [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set transform [$inst getTransform]
    set boxes [[$inst getMaster] getObstructions]
    foreach mterm [[$inst getMaster] getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
      set rect [$box getBox]
      $transform apply $rect
      lappend shapes [list [$inst getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

# Open interval of each reserved track of a region: the track's centre, widened on each side up
# to the nearest shape of the layer that overlaps the region along the track, and never past the
# neighbouring tracks' wires. A track whose widest interval would leave the region is not opened,
# and a track that a shape covers stays closed. Returns a list of {centre low high} for the open
# tracks and a dict of the closed centres with the name of a shape on each.
proc reserved_openings {region shapes} {
  set layer [[ord::get_db_tech] findLayer [dict get $region layer]]
  set reach [expr {[dict get $region pitch] - [$layer getWidth] / 2}]
  set vertical [dict get $region vertical]
  set offset [dict get $region offset]
  set step [dict get $region step]
  lassign [dict get $region box] x0 y0 x1 y1
  lassign [expr {$vertical ? [list $x0 $x1 $y0 $y1] : [list $y0 $y1 $x0 $x1]}] across_low across_high along_low along_high
  set centres {}
  foreach centre [reserved_centres $region] {
    if {$centre - $reach < $across_low || $centre + $reach > $across_high} continue
    lappend centres $centre
    set low($centre) [expr {$centre - $reach}]
    set high($centre) [expr {$centre + $reach}]
  }
  set closed {}
  foreach shape $shapes {
    lassign $shape name sx0 sy0 sx1 sy1
    lassign [expr {$vertical ? [list $sx0 $sx1 $sy0 $sy1] : [list $sy0 $sy1 $sx0 $sx1]}] from to start end
    if {$end <= $along_low || $start >= $along_high} continue
    set first [expr {$offset + int(ceil(($from - $reach - $offset) / double($step))) * $step}]
    for {set centre $first} {$centre <= $to + $reach} {incr centre $step} {
      if {![info exists low($centre)]} continue
      if {$to <= $centre} {
        set low($centre) [expr {max($low($centre), $to)}]
      } elseif {$from >= $centre} {
        set high($centre) [expr {min($high($centre), $from)}]
      } else {
        dict set closed $centre $name
      }
    }
  }
  set open {}
  foreach centre $centres {
    if {[dict exists $closed $centre]} continue
    lappend open [list $centre $low($centre) $high($centre)]
  }
  return [list $open $closed]
}

# Rectangles that cover a layer over the die, except for the open intervals. Each opening is
# {across_low across_high along_low along_high}; the result is in LEF rectangle form, microns.
proc reserved_cover {openings vertical die dbu} {
  lassign $die die_x0 die_y0 die_x1 die_y1
  lassign [expr {$vertical ? [list $die_x0 $die_x1 $die_y0 $die_y1] : [list $die_y0 $die_y1 $die_x0 $die_x1]}] \
    across_low across_high along_low along_high
  set bounds [list $across_low $across_high]
  foreach opening $openings {
    lappend bounds [lindex $opening 0] [lindex $opening 1]
  }
  set bounds [lsort -integer -unique $bounds]
  set openings [lsort -integer -index 0 $openings]
  set rects {}
  set next 0
  set active {}
  for {set index 0} {$index < [llength $bounds] - 1} {incr index} {
    set from [lindex $bounds $index]
    set to [lindex $bounds $index+1]
    while {$next < [llength $openings] && [lindex $openings $next 0] <= $from} {
      lappend active [lindex $openings $next]
      incr next
    }
    set active [lmap opening $active {expr {[lindex $opening 1] > $from ? $opening : [continue]}}]
    set start $along_low
    foreach opening [lsort -integer -index 2 $active] {
      lassign $opening low high opening_start opening_end
      if {$opening_start > $start} {
        lappend rects [list $from $to $start $opening_start]
      }
      set start [expr {max($start, $opening_end)}]
    }
    if {$start < $along_high} {
      lappend rects [list $from $to $start $along_high]
    }
  }
  lmap rect $rects {
    lassign $rect from to start end
    set values [expr {$vertical ? [list $from $start $to $end] : [list $start $from $end $to]}]
    format "     RECT  %s ;" [join [lmap value $values {format %.3f [expr {$value / double($dbu)}]}]]
  }
}

# LEF abstract with every layer that the level uses closed over its whole area, except for the
# reserved tracks of each region, which stay open as reserved_openings finds them. Fails when a
# shape of the level closes a reserved track, or when a region's tracks miss the level's grid.
proc write_reserved_lef {block role output work} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set regions [reserved_regions $block $role]
  set layers [lsort -unique [lmap region $regions {dict get $region layer}]]
  set raw $work/[file tail $output].raw
  write_abstract_lef -bloat_occupied_layers $raw
  set source [open $raw]
  set text [read $source]
  close $source
  file delete $raw
  set failures {}
  foreach layer_name $layers {
    set shapes [concat [reserved_net_shapes $block $layer_name] [reserved_fixed_shapes $block $layer_name]]
    set openings {}
    set vertical 0
    foreach region $regions {
      if {[dict get $region layer] ne $layer_name} continue
      set vertical [dict get $region vertical]
      lassign [dict get $region box] x0 y0 x1 y1
      lassign [expr {$vertical ? [list $y0 $y1] : [list $x0 $x1]}] start end
      lassign [reserved_openings $region $shapes] open closed
      set widths [lmap track $open {expr {[lindex $track 2] - [lindex $track 1]}}]
      foreach track $open {
        lassign $track centre low high
        lappend openings [list $low $high $start $end]
      }
      set grid [reserved_on_grid $block $region]
      set summary [format "%s %s: %d of %d reserved tracks open, %d closed" [dict get $region name] $layer_name \
        [llength $open] [expr {[llength $open] + [dict size $closed]}] [dict size $closed]]
      if {[llength $widths]} {
        append summary [format ", open width %.3f to %.3f um" [expr {[tcl::mathfunc::min {*}$widths] / double($dbu)}] \
          [expr {[tcl::mathfunc::max {*}$widths] / double($dbu)}]]
      }
      if {!$grid} {
        append summary ", off the level's $layer_name tracks"
        lappend failures "[dict get $region name] $layer_name tracks off the level's grid"
      }
      puts "handoff: $summary"
      dict for {centre name} $closed {
        lappend failures [format "[dict get $region name] $layer_name track at %.3f um closed by %s" [expr {$centre / double($dbu)}] $name]
      }
    }
    set pattern "(\n    LAYER $layer_name ;\n)(     RECT \[^\n\]*\n)"
    set cover [reserved_cover $openings $vertical $die_box $dbu]
    if {![regsub $pattern $text "\\1[join $cover \n]\n" text]} {
      error "handoff: the abstract has no obstruction on $layer_name"
    }
  }
  if {[llength $failures]} {
    error "handoff: [llength $failures] reserved track faults, first: [lindex $failures 0]"
  }
  set lef [open $output w]
  puts -nonewline $lef $text
  close $lef
}
