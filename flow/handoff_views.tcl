# Hand-off views of a routed level: a LEF abstract, or a Liberty model of one mode at one corner

set input $::env(FLOW_INPUT)
if {[file extension $input] eq ".def"} {
  read_lef $::env(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef
  foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $input
} else {
  read_db $input
}
source flow/corners.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set output $::env(FLOW_OUTPUT)

# Liberty model, from the hand-off SDC of its mode and corner
if {$::env(FLOW_VIEW) eq "lib"} {
  source flow/model_sdc.tcl
  read_spef $::env(FLOW_SPEF)
  set ::clock_tree_built 1
  read_model_sdc $::env(HANDOFF_SDC) $::env(HANDOFF_WORK)/[file tail $output].sdc
  set_propagated_clock [all_clocks]
  report_clock_min_period
  write_timing_model -library_name [file rootname [file tail $output]] -cell_name $::env(FLOW_TOP) $output
  exit
}

# LEF abstract
source $::env(FLOW_RULES)
source flow/reserved.tcl
write_reserved_lef $block $::env(FLOW_ROLE) $output $::env(HANDOFF_WORK)
