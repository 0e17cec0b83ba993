# Router hook on a routed database: inner clock nets that jog off the clock layers are routed again, first

source [file join [file dirname [info script]] clock_layers.tcl]
lassign [split $clock_layer_range -] clock_low clock_high
set jogged [clock_layer_jogs $clock_inner_nets $clock_low $clock_high]
puts "clock layers: [llength $jogged] inner clock nets off their layers"
if {[llength $jogged]} {
  set names [lmap net $jogged {$net getName}]
  global_route -start_incremental
  foreach net $jogged {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -first_nets [get_nets $names] -output_drc $results/clock_jogs_drc.rpt -verbose 1
  set jogged [clock_layer_jogs $clock_inner_nets $clock_low $clock_high]
  puts "clock layers: [llength $jogged] inner clock nets off their layers after routing them again"
}
