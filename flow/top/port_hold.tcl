# Port hold against the port registers' mean
# The SDC counts the port budgets from the register nearest the mean clock arrival of all the top's
# registers. The integration notes count them from the mean of the port registers alone, as the
# flat timing check does, and on this tree the host read registers are clocked up to 74 ps after
# that mean: their inputs met hold here and missed it by 24 ps at FF in flat timing. So the ECO
# times the minimum input delays (0, as in the SDC) of the host and link ports from the port
# register nearest that mean, clock by clock, and repairs hold against both references.
set port_inputs [get_ports {host_* link_*} -filter "direction == input"]
set port_outputs [get_ports {host_* link_*} -filter "direction == output"]
set reached {}
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -trace_arcs all] \
               [get_fanin -to $port_outputs -startpoints_only -trace_arcs all]] {
  dict set reached [get_full_name [get_cells -of_objects $pin]] 1
}

foreach clock_name {clk lclk} side {host link} {
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || ![dict exists $reached [get_full_name $cell]]} continue
    dict set arrivals $pin [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  if {![dict size $arrivals]} {
    error "port hold: no port register on $clock_name"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set nearest [lindex [lsort -real -index 1 [lmap {pin arrival} $arrivals {list $pin [expr {abs($arrival - $mean)}]}]] 0 0]
  set inputs [get_ports ${side}_* -filter "direction == input"]
  set_input_delay -clock $clock_name -reference_pin $nearest -min 0 -add_delay $inputs
  puts [format "port hold: %s inputs also timed from %s, nearest the mean of %d port registers (%.1f ps)" \
    $side [get_full_name $nearest] [dict size $arrivals] $mean]
}
