# Global-route trial: congestion over the whole block and at the SRAM channel mouths

read_db $::env(FLOW_INPUT)
source flow/setup.tcl
read_sdc $::env(FLOW_SDC)
set results $::env(FLOW_RESULTS)

set_global_routing_layer_adjustment $::env(FLOW_SIGNAL_LAYERS) 0.25
set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS)
set_routing_layers -clock [dict get $rules_clock_layers $role]
global_route -congestion_report_file $results/6_congestion.rpt -allow_congestion -verbose

# timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max > $results/6_groute_wns.txt
report_tns > $results/6_groute_tns.txt

# Channel mouths: nets that cross a macro's north or south edge on a vertical layer inside the
# channel west of the macro, against the tracks there.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set macros [lsort -integer -index 0 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [list [[$inst getBBox] xMin] $inst] : [continue]}
}]]
set mouths [open $results/6_mouths.txt w]
puts $mouths [format "%-40s %-5s %6s %6s %6s %6s" macro edge M3_nets M3_tracks M5_nets M5_tracks]
set west 0
foreach entry $macros {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  foreach edge {north south} y [list [$box yMax] [$box yMin]] {
    set row [list [$inst getName] $edge]
    foreach name {M3 M5} {
      set layer [$tech findLayer $name]
      set crossing {}
      foreach net [$block getNets] {
        foreach guide [$net getGuides] {
          if {[$guide getLayer] ne $layer} continue
          set area [$guide getBox]
          if {[$area yMin] < $y && [$area yMax] > $y && [$area xMax] > $west && [$area xMin] < [$box xMin]} {
            dict set crossing [$net getName] 1
            break
          }
        }
      }
      set tracks [expr {([$box xMin] - $west) / [$layer getPitch]}]
      lappend row [dict size $crossing] $tracks
    }
    puts $mouths [format "%-40s %-5s %6d %6d %6d %6d" {*}$row]
  }
  set west [$box xMax]
}
close $mouths

write_db $::env(FLOW_OUTPUT)
