# wdb_top pins: host side on the north edge, link side on the south edge, both gathered at the middle
# Sourced by the floorplan with the die and the memory row in place ($die_width, $memories, $memory_channel).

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
set_io_pin_constraint -pin_names [port_names {clk rst_n scan_en scan_in[*] scan_out[*]}] \
  -region top:[span [expr {$middle - 15}] [expr {$middle + 15}]]
set_io_pin_constraint -pin_names [port_names {host_wr_* host_wack_*}] \
  -region top:[span [expr {$middle - 235}] [expr {$middle - 15}]]
set_io_pin_constraint -pin_names [port_names {host_rd_* host_fwd_*}] \
  -region top:[span [expr {$middle + 15}] [expr {$middle + 235}]]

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
