# wdb_bank pins: north and south edges, each column of pins above or below its SRAM

set pin_layers {M3 M5}

# Port names of a bus, lowest bit first, or the scalar port itself.
proc bus_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $name} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Spreads pins evenly over x0..x1 on one edge, alternating the vertical pin layers and
# snapping each to a track of its layer.
proc place_row {names edge x0 x1} {
  global pin_layers die_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set count [llength $names]
  set step [expr {($x1 - $x0) / $count}]
  set y [expr {$edge eq "north" ? $die_height : 0.0}]
  set index 0
  foreach name $names {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    lassign [[$block findTrackGrid [$tech findLayer $layer]] getGridPatternX 0] origin lines pitch
    set x [expr {$x0 + ($index + 0.5) * $step}]
    set x [expr {(round(($x * $dbu - $origin) / $pitch) * $pitch + $origin) / double($dbu)}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# Data columns: each byte of the write bus beside its byte enable and the matching forward
# byte on the north edge, the drain bytes and their mask bits on the south edge.
set lanes {0 1 2 3 {} 4 5 6 7}
set wr_data [bus_bits wr_data]
set wr_be [bus_bits wr_be]
set fwd_data [bus_bits fwd_data]
set drn_data [bus_bits drn_data]
set drn_be [bus_bits drn_be]
for {set slot 0} {$slot < 9} {incr slot} {
  set lane [lindex $lanes $slot]
  if {$lane eq ""} continue
  set north {}
  set south {}
  for {set byte [expr {8 * $lane}]} {$byte < 8 * $lane + 8} {incr byte} {
    set bits [expr {8 * $byte}]
    lappend north {*}[lrange $wr_data $bits [expr {$bits + 7}]] [lindex $wr_be $byte]
    lappend north {*}[lrange $fwd_data $bits [expr {$bits + 7}]]
    lappend south {*}[lrange $drn_data $bits [expr {$bits + 7}]] [lindex $drn_be $byte]
  }
  set x0 [expr {$slot * $column}]
  place_row $north north $x0 [expr {$x0 + $column}]
  place_row $south south $x0 [expr {$x0 + $column}]
}

# Control column, above and below the parity SRAM: requests, configuration, results, clock
# and scan north; drain control, completions, releases, credits and events south.
set north {}
foreach name {scan_in scan_en wr_valid wr_poison wr_line rst_n clk rd_valid rd_line rd_slot
              cfg_combine cfg_inject cfg_age_limit flush res_valid res_kind res_slot res_entry
              fwd_valid fwd_slot fwd_poison rd_throttle scan_out} {
  lappend north {*}[bus_bits $name]
}
set south {}
foreach name {drn_req drn_gnt drn_valid drn_line drn_entry drn_gen drn_partial drn_poison
              requeue gen_clear cmp_valid cmp_entry cmp_gen rel_valid rel_entry credit
              ev_parity ev_poison ev_drop} {
  lappend south {*}[bus_bits $name]
}
set x0 [expr {4 * $column}]
place_row $north north $x0 [expr {$x0 + $column}]
place_row $south south $x0 [expr {$x0 + $column}]

# Every port must have been placed by one of the rows above.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on an edge"
  }
}
