# Hand-off views of a routed level: a LEF abstract, or a Liberty model of one mode at one corner

read_db $::env(FLOW_INPUT)
source flow/corners.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set output $::env(FLOW_OUTPUT)

# Liberty model, from the hand-off SDC of its mode and corner
if {$::env(FLOW_VIEW) eq "lib"} {
  source flow/model_sdc.tcl
  read_spef $::env(FLOW_SPEF)
  set ::clock_tree_built 1
  read_model_sdc $::env(HANDOFF_SDC) $::env(HANDOFF_WORK)/[file tail $output].sdc
  set_propagated_clock [all_clocks]
  report_clock_min_period
  write_timing_model -library_name [file rootname [file tail $output]] -cell_name $::env(FLOW_TOP) $output
  exit
}

# LEF abstract
# Every layer that the level uses is closed over its whole area, except for the reserved tracks,
# which stay open between the nearest shapes of the layer on either side, and never wider than
# the gap between the neighbouring tracks' wires.
source $::env(FLOW_RULES)
set reserved [dict get $rules_reserved_tracks $::env(FLOW_ROLE)]
set layer_name [dict get $reserved layer]
set layer [$tech findLayer $layer_name]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round([dict get $reserved pitch] * $dbu)}]
set offset [expr {round([dict get $reserved offset] * $dbu)}]
set step [expr {[dict get $reserved every] * $pitch}]
set vertical [expr {[dict get $reserved axis] eq "x"}]
set reach [expr {$pitch - [$layer getWidth] / 2}]
set die [$block getDieArea]
set span [expr {$vertical ? [$die xMax] : [$die yMax]}]
set length [expr {$vertical ? [$die yMax] : [$die xMax]}]

# shapes on the reserved layer: wires and vias of signal and supply nets, pins and macro shapes
proc via_shapes {via origin} {
  global layer
  lassign $origin x y
  set found {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne $layer} continue
    lappend found [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $found
}
set shapes {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        lappend shapes {*}[via_shapes $via [$shape getViaXY]]
      } elseif {[$shape getTechLayer] eq $layer} {
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lappend shapes {*}[via_shapes $via [$box getViaXY]]
      } elseif {[$box getTechLayer] eq $layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
    if {[$box getTechLayer] ne $layer} continue
    set rect [odb::Rect]
    $box getBox $rect
    $transform apply $rect
    lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}

# open interval around each reserved track
set tracks [expr {($span - $offset + $step - 1) / $step}]
for {set index 0} {$index < $tracks} {incr index} {
  set centre [expr {$offset + $index * $step}]
  set low($index) [expr {$centre - $reach}]
  set high($index) [expr {$centre + $reach}]
}
set closed {}
foreach shape $shapes {
  lassign $shape x0 y0 x1 y1
  lassign [expr {$vertical ? [list $x0 $x1] : [list $y0 $y1]}] from to
  set first [expr {max(0, int(ceil(($from - $reach - $offset) / double($step))))}]
  set last [expr {min($tracks - 1, int(floor(($to + $reach - $offset) / double($step))))}]
  for {set index $first} {$index <= $last} {incr index} {
    set centre [expr {$offset + $index * $step}]
    if {$to <= $centre} {
      set low($index) [expr {max($low($index), $to)}]
    } elseif {$from >= $centre} {
      set high($index) [expr {min($high($index), $from)}]
    } else {
      dict set closed $index 1
    }
  }
}

# obstruction strips between the open tracks
proc rect {from to} {
  global vertical length dbu
  set values [expr {$vertical ? [list $from 0 $to $length] : [list 0 $from $length $to]}]
  format "     RECT  %s ;" [join [lmap value $values {format %.3f [expr {$value / double($dbu)}]}]]
}
set strips {}
set start 0
set opened 0
set widths {}
for {set index 0} {$index < $tracks} {incr index} {
  if {[dict exists $closed $index] || $low($index) < 0 || $high($index) > $span} continue
  lappend strips [rect $start $low($index)]
  set start $high($index)
  lappend widths [expr {$high($index) - $low($index)}]
  incr opened
}
lappend strips [rect $start $span]

set raw $::env(HANDOFF_WORK)/[file tail $output].raw
write_abstract_lef -bloat_occupied_layers $raw
set source [open $raw]
set text [read $source]
close $source
set pattern "(\n    LAYER $layer_name ;\n)(     RECT \[^\n\]*\n)"
if {![regsub $pattern $text "\\1[join $strips \n]\n" text]} {
  error "handoff: the abstract has no obstruction on $layer_name"
}
set lef [open $output w]
puts -nonewline $lef $text
close $lef
file delete $raw
puts [format "handoff: %d %s shapes, %d of %d reserved tracks open, %d closed by a shape on the track, open width %.3f to %.3f um" [llength $shapes] \
  $layer_name $opened $tracks [dict size $closed] \
  [expr {[tcl::mathfunc::min {*}$widths] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$widths] / double($dbu)}]]
if {[dict size $closed]} {
  error "handoff: [dict size $closed] reserved $layer_name tracks carry a shape of the level"
}
