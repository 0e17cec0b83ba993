# Routing: global route with timing repair on its wires, fill, detailed route, antenna check

read_db $::env(FLOW_INPUT)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# router settings of the tool at hand
if {[info exists ::env(FLOW_ROUTE_HOOK)] && $::env(FLOW_ROUTE_HOOK) ne ""} {
  source $::env(FLOW_ROUTE_HOOK)
}

# global route
# The reserved M6 tracks carry routing blockages from the floorplan, so the router keeps off them.
set_global_routing_layer_adjustment $::env(FLOW_SIGNAL_LAYERS) 0.25
global_route -congestion_report_file $results/8_congestion.rpt -verbose

# repair on the global routes
set hold_margin [expr {[info exists ::env(ROUTE_HOLD_MARGIN)] ? $::env(ROUTE_HOLD_MARGIN) : 5}]
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $results/8_congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $results/8_groute_wns.txt
report_worst_slack -min > $results/8_groute_whs.txt

# Fill goes in before detailed routing, since fill added later can break spacing to wires.
filler_placement $::env(FLOW_FILL_CELLS)
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $results/8_route_drc.rpt -verbose 1
check_antennas -report_file $results/8_antenna.rpt

write_db $::env(FLOW_OUTPUT)
