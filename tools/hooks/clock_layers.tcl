# Router hook: clock nets above the last buffer stage keep to the clock layers

# nets from the clock ports through buffers, inverters and clock gates that reach no clock pin
proc inner_clock_nets {} {
  set block [ord::get_db_block]
  set ports [expr {[info exists ::env(FLOW_CLOCK_PORTS)] ? $::env(FLOW_CLOCK_PORTS) : "clk"}]
  set pending {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  set seen {}
  set inner {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set leaf 1
      }
      set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
      if {[llength $outputs] == 1 && (![$master isSequential] || [string match ICG* [$master getName]])} {
        set next [[lindex $outputs 0] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
    if {!$leaf} {
      lappend inner $net
    }
  }
  return $inner
}

# Inner clock nets whose wires leave the clock layers more than 2 um from their own pins. The
# detailed router can step such a net across M5 tracks on a short M4 jog.
proc clock_layer_jogs {nets low high} {
  set tech [ord::get_db_tech]
  set reach [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set low_level [[$tech findLayer $low] getRoutingLevel]
  set high_level [[$tech findLayer $high] getRoutingLevel]
  set jogged {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} continue
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level >= $low_level && $level <= $high_level} continue
      set near 0
      foreach box $pins {
        if {[$shape xMin] >= [$box xMin] - $reach && [$shape xMax] <= [$box xMax] + $reach &&
            [$shape yMin] >= [$box yMin] - $reach && [$shape yMax] <= [$box yMax] + $reach} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend jogged $net
        break
      }
    }
  }
  return $jogged
}

set clock_layer_range [dict get $rules_clock_layers $role]
set clock_inner_nets [inner_clock_nets]
set_net_routing -layers $clock_layer_range [get_nets [lmap net $clock_inner_nets {$net getName}]]
puts "clock layers: [llength $clock_inner_nets] inner clock nets held to $clock_layer_range"
