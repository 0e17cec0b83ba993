# Kit, libraries and wire models read by every layout stage, after the design is loaded

set platform $::env(FLOW_PLATFORM)
set results $::env(FLOW_RESULTS)
set role $::env(FLOW_ROLE)

# timing libraries, slow corner; macros with a typical view only
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
foreach lib $::env(FLOW_MACRO_LIBS) {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, and the fractional cells crowd the pins.
set_dont_use $::env(FLOW_DONT_USE)

# wire models
source $platform/setRC.tcl

# manufacturability rules of the kit
source $::env(FLOW_RULES)
set_placement_padding -masters $rules_padded_masters -left 1 -right 1

# Layer ranges need tracks, which the floorplan makes after reading this file.
set block [ord::get_db_block]
if {$block ne "NULL" && [llength [$block getTrackGrids]]} {
  set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS)
  set_routing_layers -clock [dict get $rules_clock_layers $role]
}

# Each plain flop becomes the scan flop of the same drive. SDFH has only QN, like DFFHQN.
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
