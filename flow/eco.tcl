# ECO on the routed database: repair what extraction shows, then route the touched nets again

read_db $::env(FLOW_INPUT)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# timing on the routed layout's parasitics, extracted as sign-off extracts them
read_spef $::env(FLOW_SPEF)
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# A round only where setup or hold falls under its margin. The margins are derived in the run
# records from the gap between this timing and sign-off's. The fill makes room for the new cells
# and goes back after.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 2}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_script [expr {[info exists ::env(ECO_HOLD_SCRIPT)] ? $::env(ECO_HOLD_SCRIPT) : ""}]
if {$setup_before < $setup_margin || $hold_before < $hold_margin || $hold_script ne ""} {
  remove_fillers
  global_route -start_incremental
  if {$setup_before < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$hold_script ne ""} {
    source $hold_script
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$hold_repair_options
  detailed_placement
  filler_placement $::env(FLOW_FILL_CELLS)
  global_connect
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $results/9_eco_drc.rpt -verbose 1
  check_antennas -report_file $results/9_eco_antenna.rpt
}

# clock nets off their layers, by the tool at hand
if {[info exists ::env(FLOW_ECO_HOOK)] && $::env(FLOW_ECO_HOOK) ne ""} {
  source $::env(FLOW_ECO_HOOK)
}

write_db $::env(FLOW_OUTPUT)
