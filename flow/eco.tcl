# ECO on the routed database: repair what extraction shows, then route the touched nets again

read_db $::env(FLOW_INPUT)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set rules $platform/rcx_patterns.rules

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $rules
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# A round only where setup or hold falls under its margin. The hold margin covers flat timing
# at the top, which reads hold inside a block a few ps worse than the block alone. The setup margin
# covers sign-off's delay calculation, which read the top's long wires up to 9% slower. The fill makes
# room for the new cells and goes back after.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 2}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
if {$setup_before < $setup_margin || $hold_before < $hold_margin} {
  remove_fillers
  global_route -start_incremental
  if {$setup_before < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  detailed_placement
  filler_placement $::env(FLOW_FILL_CELLS)
  global_connect
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $results/9_eco_drc.rpt -verbose 1
  check_antennas -report_file $results/9_eco_antenna.rpt
  extract_parasitics -for_timing -ext_model_file $rules
  puts [format "eco: after, setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# clock nets off their layers, by the tool at hand
if {[info exists ::env(FLOW_ECO_HOOK)] && $::env(FLOW_ECO_HOOK) ne ""} {
  source $::env(FLOW_ECO_HOOK)
}

write_db $::env(FLOW_OUTPUT)
