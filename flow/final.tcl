# Final layout: database, DEF and netlist, then extracted timing and a SPEF for each corner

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

# Extraction drops the router's patches, so everything is written before it.
write_db $output
write_def [file rootname $output].def
write_verilog [file rootname $output].v

# The kit has one set of extraction rules, so one SPEF serves both corners.
set spef [file rootname $output].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# reports
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 10 > $results/final_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -format end -group_path_count 10 > $results/final_hold_$corner.txt
}

# every endpoint's worst path, with its startpoint, for comparison with sign-off
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format summary -group_path_count 1000000 -endpoint_path_count 1 \
    > $results/final_ends_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -format summary -group_path_count 1000000 -endpoint_path_count 1 \
    > $results/final_ends_hold_$corner.txt
}
report_worst_slack -max > $results/final_wns.txt
report_tns > $results/final_tns.txt
report_worst_slack -min > $results/final_whs.txt
report_tns -min > $results/final_ths.txt
report_clock_skew > $results/final_skew.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_electrical.txt
report_design_area > $results/final_area.txt
report_cell_usage > $results/final_cells.txt
