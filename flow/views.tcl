# Views of a routed level for the level above: a LEF, or a Liberty model at one corner

read_db $::env(FLOW_INPUT)
source flow/corners.tcl

# Every layer that the block uses is closed over its whole area, since the level above
# crosses a partition only on the layer above its top layer, except for the reserved tracks.
if {$::env(FLOW_VIEW) eq "lef"} {
  source $::env(FLOW_RULES)
  source flow/reserved.tcl
  write_reserved_lef [ord::get_db_block] $::env(FLOW_ROLE) $::env(FLOW_OUTPUT) [file dirname $::env(FLOW_OUTPUT)]
  exit
}

# One corner a session, since with several loaded every view gets the slow clock-to-output.
# The drivers and loads of the boundary stay out, and the level above adds its own.
source flow/model_sdc.tcl
set ::clock_tree_built 1
read_model_sdc $::env(FLOW_SDC) $::env(FLOW_OUTPUT).sdc
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)
report_clock_min_period
write_timing_model -library_name $::env(FLOW_LIBRARY) -cell_name $::env(FLOW_TOP) $::env(FLOW_OUTPUT)
