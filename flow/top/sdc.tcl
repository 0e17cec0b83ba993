# wdb_top hand-off SDC: the functional constraints as the routed top reads them, with propagated clocks

read_db $::env(FLOW_INPUT)
source flow/corners.tcl
unset -nocomplain ::env(SDC_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(FLOW_OUTPUT)
