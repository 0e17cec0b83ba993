# wdb_top: functional-mode timing of the final layout, with scan_en held at 0 as sign-off holds it

read_db $::env(FLOW_INPUT)
source flow/corners.tcl

# The layout flow leaves scan_en live for hold repair of the shift paths. Its paths into the
# link-clock flops then take the clock crossing's bound and hide every functional miss.
unset -nocomplain ::env(SDC_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# reports
set output [file rootname $::env(TIMING_REPORT)]
report_worst_slack -max > $::env(TIMING_REPORT)
report_tns -max >> $::env(TIMING_REPORT)
report_worst_slack -min >> $::env(TIMING_REPORT)
report_tns -min >> $::env(TIMING_REPORT)
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 10 > ${output}_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -format end -group_path_count 10 > ${output}_hold_$corner.txt
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > ${output}_paths.txt
