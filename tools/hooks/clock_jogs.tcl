# Router hook on a routed database: inner clock nets that jog off the clock layers are routed again, first

source [file join [file dirname [info script]] clock_layers.tcl]
lassign [split $clock_layer_range -] clock_low clock_high
set jogged [clock_layer_jogs $clock_inner_nets $clock_low $clock_high]
puts "clock layers: [llength $jogged] inner clock nets off their layers"

# The tree's non-default rule doubles the spacing. Where the upper clock layer has reserved tracks,
# such a wire fits on one track in four, and where that track is taken, laypnr steps the net down
# a layer to change tracks, also on a second route with the same rule. So a net that jogs is routed
# again at the layers' own spacing. That can push a neighbour off its layers, hence the rounds.
# From the second round, the clock nets with wires on the clock layers within a micron of each
# jog, which may hold the track that the jog steps around, are routed again too, after the jogging
# nets. Signal nets stay, since among them are the return trunks, whose hold moves with their wires.
proc clock_jog_neighbours {jogged low high} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set margin [$block getDbUnitsPerMicron]
  set reach [expr {2 * $margin}]
  set low_level [[$tech findLayer $low] getRoutingLevel]
  set high_level [[$tech findLayer $high] getRoutingLevel]
  set windows {}
  foreach net $jogged {
    set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} continue
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level >= $low_level && $level <= $high_level} continue
      set near 0
      foreach box $pins {
        if {[$shape xMin] >= [$box xMin] - $reach && [$shape xMax] <= [$box xMax] + $reach &&
            [$shape yMin] >= [$box yMin] - $reach && [$shape yMax] <= [$box yMax] + $reach} {
          set near 1
        }
      }
      if {!$near} {
        lappend windows [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
          [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
      }
    }
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || [lsearch -exact $jogged $net] >= 0} continue
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    set near 0
    while {!$near && [$iterator next $shape]} {
      if {[$shape isVia]} continue
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level < $low_level || $level > $high_level} continue
      foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
          set near 1
        }
      }
    }
    if {$near} {
      lappend found $net
    }
  }
  return $found
}

set round 0
while {[llength $jogged] && $round < 3} {
  incr round
  set names [lmap net $jogged {$net getName}]
  foreach net $jogged {
    $net setNonDefaultRule NULL
  }
  set neighbours [expr {$round > 1 ? [clock_jog_neighbours $jogged $clock_low $clock_high] : {}}]
  if {[llength $neighbours]} {
    puts "clock layers: round $round routes again [llength $neighbours] clock nets beside the jogs ([join [lmap net $neighbours {$net getName}] {, }])"
  }
  global_route -start_incremental
  foreach net [concat $jogged $neighbours] {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -first_nets [get_nets $names] -output_drc $results/clock_jogs_drc.rpt -verbose 1
  set jogged [clock_layer_jogs $clock_inner_nets $clock_low $clock_high]
  puts "clock layers: [llength $jogged] inner clock nets off their layers after round $round at plain spacing"
}
