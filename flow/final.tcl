# Final layout: checks, then database, DEF and netlist

read_db $::env(FLOW_INPUT)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set output $::env(FLOW_OUTPUT)

# checks of the routed layout
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $results/final_antenna.rpt

write_db $output
write_def [file rootname $output].def
write_verilog [file rootname $output].v
