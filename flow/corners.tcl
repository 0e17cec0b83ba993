# Kit, libraries and wire models of the stages from the clock tree on, one or more corners

set platform $::env(FLOW_PLATFORM)
set results $::env(FLOW_RESULTS)
set role $::env(FLOW_ROLE)

# Each corner reads its own cell libraries. The SRAM has a typical view only, which serves every
# corner under the SDC's 10% derate. A level whose macros have a view for each corner names them
# in FLOW_MACRO_LIBS_SLOW, _FAST and _TYPICAL; without those, every corner reads FLOW_MACRO_LIBS.
# The hardened bank's fast view has its own clock-to-output, so hold at the fast corner is repaired
# against the delays that sign-off reads there.
set corners $::env(FLOW_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(FLOW_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
  set macro_libs $::env(FLOW_MACRO_LIBS)
  if {[info exists ::env(FLOW_MACRO_LIBS_[string toupper $corner])]} {
    set macro_libs $::env(FLOW_MACRO_LIBS_[string toupper $corner])
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}

set_dont_use $::env(FLOW_DONT_USE)

# hold repair settings of the tool at hand
set hold_repair_options [expr {[info exists ::env(FLOW_HOLD_REPAIR)] ? $::env(FLOW_HOLD_REPAIR) : ""}]

# wire models
# The clock is estimated on M5, where its trunks run, against the platform's average of all layers.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# manufacturability rules
source $::env(FLOW_RULES)
set_placement_padding -masters $rules_padded_masters -left 1 -right 1
set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS)
set_routing_layers -clock [dict get $rules_clock_layers $role]
