# Power of a level's spare cells at the typical corner: every input is tied, so it is leakage

foreach lib $::env(SPARE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SPARE_NETLIST)
link_design $::env(SPARE_TOP)

set spares [get_cells -quiet spare_*]
if {![llength $spares]} {
  error "no spare cells in $::env(SPARE_NETLIST)"
}
set_power_activity -global -activity 0
report_power -instances $spares > $::env(SPARE_REPORT).instances
set total 0.0
set leakage 0.0
set corner [sta::cmd_corner]
foreach cell $spares {
  lassign [sta::instance_power $cell $corner] internal switching leak power
  set total [expr {$total + $power}]
  set leakage [expr {$leakage + $leak}]
}
set report [open $::env(SPARE_REPORT) w]
puts $report [format "spares: %d cells, %.3f uW at the typical corner with every input tied, %.3f uW of it leakage" \
  [llength $spares] [expr {$total * 1e6}] [expr {$leakage * 1e6}]]
close $report
