# Final timing on the parasitics that sign-off's extraction gives, at the slow and fast corners

read_db $::env(FLOW_INPUT)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# reports
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 10 > $results/final_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -format end -group_path_count 10 > $results/final_hold_$corner.txt
}

# every endpoint's worst path, with its startpoint, for comparison with sign-off
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format summary -group_path_count 1000000 -endpoint_path_count 1 \
    > $results/final_ends_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -format summary -group_path_count 1000000 -endpoint_path_count 1 \
    > $results/final_ends_hold_$corner.txt
}
report_worst_slack -max > $results/final_wns.txt
report_tns > $results/final_tns.txt
report_worst_slack -min > $results/final_whs.txt
report_tns -min > $results/final_ths.txt
report_clock_skew > $results/final_skew.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_electrical.txt
report_design_area > $results/final_area.txt
report_cell_usage > $results/final_cells.txt

# memory clocks: arrival at each SRAM clock pin against the registers of its clock, slow corner
set report [open $results/final_memory_clocks.txt w]
puts $report [format "%-6s %-5s %8s %8s %8s %5s  %s" clock kind min mean max count "(ps, slow corner, SPEF)"]
set clock_mean {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {[string match fakeregfile* $cell] || [string match ICG* $cell]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} continue
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set clock_mean $name $mean
  puts $report [format "%-6s %-5s %8.1f %8.1f %8.1f %5d" $name flops [lindex $arrivals 0] $mean [lindex $arrivals end] [llength $arrivals]]
}
puts $report [format "\n%-48s %-5s %8s %8s  %s" "SRAM clock pin" clock arrival lead gate]
set macro_clock_pins {}
foreach cell [get_cells * -filter "ref_name =~ fakeregfile*"] {
  lappend macro_clock_pins {*}[get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
}
foreach pin $macro_clock_pins {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    puts $report "[get_full_name $pin]: [llength $clocks] clocks"
    continue
  }
  set name [get_name [lindex $clocks 0]]
  set arrival [get_property $pin arrival_max_rise]
  # the clock gate ahead of the pin, through buffers
  set gate "-"
  set at $pin
  for {set step 0} {$step < 4} {incr step} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $at] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set master [get_name [get_lib_cells -of_objects $cell]]
    if {[string match ICG* $master]} {
      set gate [get_full_name $cell]
      break
    }
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} break
    set at [get_pins -of_objects $cell -filter "direction == input"]
  }
  puts $report [format "%-48s %-5s %8.1f %8.1f  %s" [get_full_name $pin] $name $arrival \
    [expr {[dict get $clock_mean $name] - $arrival}] $gate]
}
close $report
