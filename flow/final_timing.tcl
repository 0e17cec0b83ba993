# Final timing on the parasitics that sign-off's extraction gives, at the slow and fast corners

read_db $::env(FLOW_INPUT)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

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
