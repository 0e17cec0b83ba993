# Hold delay on the return links of the banks beside the middle
# The return chains end at registers near the middle, clocked about 170 ps after the banks' clock
# pins, so the paths from the banks next to the middle are short and miss hold at the fast corner.
# Left to hold repair, the delay lands on the shared end of a chain, where every bank's path pays
# it in setup. It goes on the short bank's own link instead, between its return pin and its merge
# stage, one buffer a round until every return pin meets the margin. It runs in the ECO, on
# extracted parasitics, because the estimates before routing read these paths up to 100 ps short.
set return_margin [expr {[info exists ::env(ECO_RETURN_HOLD_MARGIN)] ? $::env(ECO_RETURN_HOLD_MARGIN) : 3}]
set return_cell [get_lib_cells */BUFx2_ASAP7_75t_L]
set return_pins {}
foreach pin [get_pins u_bank*/*] {
  if {[get_property $pin direction] eq "output" && [regexp {/(fwd|res|drn|rel)_} [get_full_name $pin]]} {
    lappend return_pins $pin
  }
}
if {![llength $return_pins]} {
  error "return hold: no bank return pins"
}

set added 0
for {set round 1} {$round <= 12} {incr round} {
  set short {}
  foreach pin $return_pins {
    if {[get_property $pin slack_min] < $return_margin && [get_property $pin slack_max] > 100} {
      lappend short $pin
    }
  }
  if {![llength $short]} break
  foreach pin $short {
    insert_buffer -buffer_cell $return_cell -net [get_nets -of_objects $pin] -buffer_name return_hold -net_name return_hold
    incr added
  }
  puts "return hold: round $round, [llength $short] pins under $return_margin ps"
}
set worst [tcl::mathfunc::min {*}[lmap pin $return_pins {get_property $pin slack_min}]]
puts [format "return hold: %d buffers on the bank links, worst return hold slack %.1f ps" $added $worst]
