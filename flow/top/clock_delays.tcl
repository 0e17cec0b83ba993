# wdb_top: clock offsets for the return paths, sourced by the tree stage once the tree stands
#
# Every path that missed setup on the first routed tops started at the valid output of an end bank
# (u_bank0, u_bank7) and ran the whole merge chain into the forward stage, the hold table or the
# RwD capture registers, while the paths that these registers launch had 75 ps and more to spare,
# and so had the paths into the end banks (130 ps). So the capture registers are clocked later and
# the end banks earlier.
# - CTS_DELAY_PINS: clock pins that take a chain of buffers, each pattern with the delay that it
#   asks for in ps at the slow corner (PATTERN=DELAY).
#   A clock gate is delayed at its own clock pin, so that its enable gains the same time. The pins
#   of one pattern that hang on one net move together to the end of a chain placed at their middle.
# - CTS_LEAD_PINS: clock pins that get a driver of their own, fed from the net above their leaf
#   whose arrival comes nearest CTS_CLOCK_LEAD ps ahead of the pin's arrival on the tree.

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

foreach entry $::env(CTS_DELAY_PINS) {
  lassign [split $entry =] pattern delay_target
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

foreach pattern $::env(CTS_LEAD_PINS) {
  foreach pin [get_pins $pattern] {
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [$iterm getNet]
    set before [get_property $pin arrival_max_rise]
    set target [expr {$before - $::env(CTS_CLOCK_LEAD)}]
    set box [$iterm getBBox]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] "cts_clock_lead_$delay_index"]
    set output [odb::dbNet_create $block "cts_clock_lead_net_$delay_index"]
    incr delay_index
    $output setSigType CLOCK
    $driver setLocation [$box xCenter] [$box yMax]
    $driver setPlacementStatus PLACED
    [$driver findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output

    # Up to three delay buffers ahead of the driver trim a net that comes too early.
    set delays {}
    set feeds {}
    for {set step 0} {$step < 3} {incr step} {
      set buffer [odb::dbInst_create $block $delay_master "cts_clock_lead_$delay_index"]
      set net [odb::dbNet_create $block "cts_clock_lead_net_$delay_index"]
      incr delay_index
      $net setSigType CLOCK
      $buffer setLocation [$box xCenter] [$box yMax]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      if {$step > 0} {
        [$buffer findITerm A] connect [lindex $feeds end]
      }
      lappend delays $buffer
      lappend feeds $net
    }
    set input [$driver findITerm A]
    set first [[lindex $delays 0] findITerm A]
    set chosen {}
    set error 0
    foreach candidate [concat [list $leaf] [nets_above $leaf]] {
      if {[net_driver $candidate] eq ""} break
      $first connect $candidate
      foreach count {0 1 2 3} {
        $input connect [expr {$count ? [lindex $feeds $count-1] : $candidate}]
        estimate_parasitics -placement
        set miss [expr {abs([get_property $pin arrival_max_rise] - $target)}]
        if {![llength $chosen] || $miss < $error} {
          set chosen [list $candidate $count]
          set error $miss
        }
        $input disconnect
      }
      $first disconnect
    }
    lassign $chosen candidate count
    if {$count} {
      $first connect $candidate
      $input connect [lindex $feeds $count-1]
    } else {
      $input connect $candidate
    }
    foreach buffer [lrange $delays $count end] net [lrange $feeds $count end] {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    estimate_parasitics -placement
    puts [format "clock leads: %s from %s through %d delay buffers, %.1f ps earlier" [get_full_name $pin] \
      [$candidate getName] $count [expr {$before - [get_property $pin arrival_max_rise]}]]
  }
}
detailed_placement
