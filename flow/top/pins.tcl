# wdb_top pins: host side on the north edge, link side on the south edge, both gathered at the middle
# Sourced by the floorplan with the die and the memory row in place ($die_width, $die_height, $memories,
# $memory_channel).

proc port_names {patterns} {
  lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]
}
proc span {from to} {
  format "%.3f-%.3f" $from $to
}

# north edge
# clk, rst_n and the scan ports sit at the very middle, where the clock enters its trunk. The host
# write channel lies west of them and the read and forward channels east, so that the input
# registers and the forward register at the middle of the north band each see their pins above.
# Each channel spreads over 220 um, about 0.35 um a pin. Packed tighter, the wires that drop from
# the pins to their registers overflowed the gcells below the pins.
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [port_names {rst_n scan_en scan_in[*] scan_out[*]}] \
  -region top:[span [expr {$middle - 15}] [expr {$middle + 15}]]
set_io_pin_constraint -pin_names [port_names {host_wr_* host_wack_*}] \
  -region top:[span [expr {$middle - 235}] [expr {$middle - 15}]]
set_io_pin_constraint -pin_names [port_names {host_rd_* host_fwd_*}] \
  -region top:[span [expr {$middle + 15}] [expr {$middle + 235}]]

# clk pin
# clk enters on the vertical clock layer, so that its wire from the edge to the root of the tree
# keeps to the clock layers all the way. An M3 pin needed M3 to M5 wire at the edge. The pin takes
# the middle one of the three free tracks between two reserved ones, the only track where the
# tree's double-spaced wire fits, nearest the middle of the edge. place_pins leaves it where it is.
set tech [ord::get_db_tech]
set clock_layer ""
foreach name [split [dict get $rules_clock_layers $role] -] {
  if {[[$tech findLayer $name] getDirection] eq "VERTICAL"} {
    set clock_layer $name
  }
}
set reserved [dict get $rules_reserved_tracks $role]
if {[dict get $reserved layer] ne $clock_layer} {
  error "pins: the clock layer $clock_layer is not the reserved layer [dict get $reserved layer]"
}
set reserved_step [expr {[dict get $reserved every] * [dict get $reserved pitch]}]
set reserved_offset [dict get $reserved offset]
set clock_x [expr {$reserved_offset + (round(($middle - $reserved_offset) / $reserved_step - 0.5) + 0.5) * $reserved_step}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [[$block findTrackGrid [$tech findLayer $clock_layer]] getGridPatternX 0] origin lines pitch
set clock_x [expr {(round(($clock_x * $dbu - $origin) / $pitch) * $pitch + $origin) / double($dbu)}]
place_pin -pin_name clk -layer $clock_layer -location [list $clock_x $die_height] -force_to_die_boundary
puts [format "pins: clk on %s at x %.3f" $clock_layer $clock_x]

# south edge
# The RwD channel lies right below the FIFO memories that feed it. lclk, lrst_n and link_clean
# enter just east of the memory row, where the link side of the crossings lies, and the Req and
# completion channels further east.
set row_west [tcl::mathfunc::min {*}[lmap inst $memories {ord::dbu_to_microns [[$inst getBBox] xMin]}]]
set row_east [tcl::mathfunc::max {*}[lmap inst $memories {ord::dbu_to_microns [[$inst getBBox] xMax]}]]
set row_west [expr {$row_west - $memory_channel}]
set_io_pin_constraint -pin_names [port_names {link_rwd_*}] \
  -region bottom:[span $row_west $row_east]
set_io_pin_constraint -pin_names [port_names {lclk lrst_n link_clean}] \
  -region bottom:[span $row_east [expr {$row_east + 10}]]
set_io_pin_constraint -pin_names [port_names {link_req_* link_cmp_*}] \
  -region bottom:[span [expr {$row_east + 10}] [expr {$row_east + 70}]]

place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 10
