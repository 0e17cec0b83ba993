# Flat timing of one mode at one corner: the top with every block's netlist and parasitics at its instance

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

# parasitics
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
set blocks {}
if {$::env(FLAT_BLOCK) ne ""} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $::env(FLAT_BLOCK)} {
      lappend blocks [get_full_name $cell]
    }
  }
  if {![llength $blocks]} {
    error "no instance of $::env(FLAT_BLOCK) in $::env(FLAT_TOP)"
  }
  foreach path $blocks {
    read_spef -path $path $::env(FLAT_BLOCK_SPEF)
  }
}

# constraints
# The clocks are propagated through the built trees, so the SDC takes its port budgets from the
# registers' mean arrival, as it does after the tree in the flow and at sign-off.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# slack
set label "$::env(FLAT_MODE) $::env(FLAT_CORNER)"
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(FLAT_PATHS)
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(FLAT_PATHS)
report_parasitic_annotation > $::env(FLAT_ANNOTATION)

set result [expr {$setup < 0 || $hold < 0 ? "FAIL" : "PASS"}]
set line [format "%s %s: setup %.1f ps, hold %.1f ps, %d blocks (%s)" $result $label $setup $hold \
  [llength $blocks] [join $blocks { }]]
set report [open $::env(FLAT_REPORT) w]
puts $report $line
close $report
puts "flat-timing: $line"
if {$result eq "FAIL"} {
  error "negative slack in $label"
}
