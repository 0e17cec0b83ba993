# wdb_top: clock delays for the return paths, sourced by the tree stage once the tree stands
#
# Every path that missed setup on the first routed tops started at the valid output of an end bank
# (u_bank0, u_bank7) and ran the whole merge chain into the forward stage, the hold table or the
# RwD capture registers, while the paths that these registers launch had 75 ps and more to spare.
# Their clock pins therefore take a chain of buffers, CTS_CLOCK_DELAY ps at the slow corner. A
# clock gate is delayed at its own clock pin, so that its enable gains the same time.
# CTS_DELAY_PINS lists the clock pins. The pins of one pattern that hang on one net move together
# to the end of a chain placed at their middle.

set delay_target $::env(CTS_CLOCK_DELAY)
set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
set delay_index 0
estimate_parasitics -placement

proc latest_arrival {iterms} {
  set latest 0.0
  foreach iterm $iterms {
    set latest [expr {max($latest, [get_property [pin_of $iterm] arrival_max_rise])}]
  }
  return $latest
}

foreach pattern $::env(CTS_DELAY_PINS) {
  set groups {}
  foreach pin [get_pins $pattern] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  dict for {net_name iterms} $groups {
    set before [latest_arrival $iterms]
    set x 0
    set y 0
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      incr x [$box xCenter]
      incr y [$box yCenter]
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]

    # One buffer more at a time, between the net and the pins, up to the target or six buffers
    set feed [$block findNet $net_name]
    set added 0.0
    for {set count 1} {$count <= 6 && $added < $delay_target} {incr count} {
      set buffer [odb::dbInst_create $block $delay_master "cts_clock_delay_$delay_index"]
      set output [odb::dbNet_create $block "cts_clock_delay_net_$delay_index"]
      incr delay_index
      $output setSigType CLOCK
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $output
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
      }
      set feed $output
      estimate_parasitics -placement
      set added [expr {[latest_arrival $iterms] - $before}]
    }
    puts [format "clock delays: %d pins of %s on %s, %.1f ps later after %d buffers" \
      [llength $iterms] $pattern $net_name $added [expr {$count - 1}]]
  }
}
detailed_placement
