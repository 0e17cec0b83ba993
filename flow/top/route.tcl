# wdb_top routing: global route, setup repair with large repeaters on its wires, hold, fill, detailed route

read_db $::env(FLOW_INPUT)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# All signal layers are open again to the long band nets. Held to M4-M7 as in the repair at global
# route, they left the detailed router 482,000 violations, most of them M6 and M4 shorts in the
# merge fences, where it stopped. With every layer open it finished clean.
source $::env(FLOW_NET_LAYER_HOOK)
release_net_layers [get_nets [lmap net [$block getNets] {
  expr {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] ? [$net getName] : [continue]}
}]]

# router settings of the tool at hand
if {[info exists ::env(FLOW_ROUTE_HOOK)] && $::env(FLOW_ROUTE_HOOK) ne ""} {
  source $::env(FLOW_ROUTE_HOOK)
}

# global route
set_global_routing_layer_adjustment $::env(FLOW_SIGNAL_LAYERS) 0.25
global_route -congestion_report_file $results/8_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $results/8_groute_before_wns.txt

# setup repair on the global routes
# There is no electrical repair on these wires. It takes every net routed over a bank on M7 for
# one that needs sharper edges and buffers tens of thousands of them, and the band buses then
# came out a nanosecond short in a trial. The slew and load repair of the tree stage stands.
set small_buffers [get_lib_cells {BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx5_*}]
set_dont_use $small_buffers
set setup_margin [expr {[info exists ::env(ROUTE_SETUP_MARGIN)] ? $::env(ROUTE_SETUP_MARGIN) : 5}]
foreach round {1 2} {
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental -allow_congestion -congestion_report_file $results/8_congestion_repaired.rpt
  estimate_parasitics -global_routing
  puts [format "route: round %d, worst slack %.1f ps" $round [expr {1e12 * [sta::worst_slack_cmd max]}]]
}
unset_dont_use $small_buffers

# port buffers
# The setup repair may take out every buffer between an input port and its first gate, as it did
# on host_rd_valid, which sign-off's port_buffers item fails. Such a port gets a buffer again.
set port_buffer [get_lib_cells */BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_buffer
    puts "route: [$bterm getName] buffered again"
  }
}

# Hold is repaired from both references of the port budgets (flow/top/port_hold.tcl).
source flow/top/port_hold.tcl

# hold, at both corners
set hold_margin [expr {[info exists ::env(ROUTE_HOLD_MARGIN)] ? $::env(ROUTE_HOLD_MARGIN) : 5}]
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -allow_congestion -congestion_report_file $results/8_congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $results/8_groute_wns.txt
report_worst_slack -min > $results/8_groute_whs.txt
report_tns > $results/8_groute_tns.txt
report_checks -path_delay max -group_path_count 20 -format end > $results/8_groute_ends.txt

# Fill goes in before detailed routing, since fill added later can break spacing to wires.
filler_placement $::env(FLOW_FILL_CELLS)
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $results/8_route_drc.rpt -verbose 1
check_antennas -report_file $results/8_antenna.rpt

write_db $::env(FLOW_OUTPUT)
