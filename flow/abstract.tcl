# Abstract of a placed level for the level above: a LEF, or a slow-corner Liberty model

read_db $::env(FLOW_INPUT)
source flow/setup.tcl

# Every layer that the block uses is closed over its whole area, since the level above
# crosses a partition only on the layer above its top layer.
if {$::env(FLOW_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT)
  exit
}

# A placed block has no clock tree yet, and its clock gates then drive hundreds of clock pins
# straight, which gives the model a pulse width limit of over 1.6 ns. The model is therefore
# timed behind a trial tree, built in this session only, on estimated wires and from an SDC
# without the top's drivers, which the top's own timing adds again. Its clock arcs include the
# trial tree's insertion delay, to which the top can balance its own tree.
read_sdc $::env(FLOW_SDC)
clock_tree_synthesis
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_min_period
write_timing_model -library_name $::env(FLOW_TOP)_ss -cell_name $::env(FLOW_TOP) $::env(FLOW_OUTPUT)
