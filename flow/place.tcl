# Placement: port buffers, global placement from the scan stage's places, repair, legalization

read_db $::env(FLOW_INPUT)
source flow/setup.tcl
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port buffers are LVT, since SLVT is held to a quarter of the cells and goes where repair needs it.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# The target density follows the share of free rows that the cells take, with room for repair.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set density [expr {min(0.90, max(0.65, $cell_area / $row_area + 0.08))}]
puts [format "place: cells %.1f um2 in %.1f um2 of rows, density %.2f" $cell_area $row_area $density]

# global placement
global_placement -timing_driven -routability_driven -density $density -skip_initial_place

# electrical repair
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# supply
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# reports
set results $::env(FLOW_RESULTS)
estimate_parasitics -placement
report_worst_slack -max > $results/5_place_wns.txt
report_tns > $results/5_place_tns.txt
report_worst_slack -min > $results/5_place_hold.txt
report_checks -path_delay max -group_path_count 20 -format end > $results/5_place_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/5_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/5_place_electrical.txt
report_design_area > $results/5_place_area.txt
report_cell_usage > $results/5_place_cells.txt

write_db $::env(FLOW_OUTPUT)
write_def $results/placed.def
