# Router hook on a routed database: inner clock nets that jog off the clock layers are routed again, first

source [file join [file dirname [info script]] clock_layers.tcl]
lassign [split $clock_layer_range -] clock_low clock_high
set jogged [clock_layer_jogs $clock_inner_nets $clock_low $clock_high]
puts "clock layers: [llength $jogged] inner clock nets off their layers"

# The tree's non-default rule doubles the spacing. Where the upper clock layer has reserved tracks,
# such a wire fits on one track in four, and where that track is taken, laypnr steps the net down
# a layer to change tracks, also on a second route with the same rule. So a net that jogs is routed
# again at the layers' own spacing. That can push a neighbour off its layers, hence the rounds.
set round 0
while {[llength $jogged] && $round < 3} {
  incr round
  set names [lmap net $jogged {$net getName}]
  foreach net $jogged {
    $net setNonDefaultRule NULL
  }
  global_route -start_incremental
  foreach net $jogged {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -first_nets [get_nets $names] -output_drc $results/clock_jogs_drc.rpt -verbose 1
  set jogged [clock_layer_jogs $clock_inner_nets $clock_low $clock_high]
  puts "clock layers: [llength $jogged] inner clock nets off their layers after round $round at plain spacing"
}
