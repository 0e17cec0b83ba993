# Parasitic annotation check alone, on a netlist and SPEF of tests/cases/annotation

source [file join [file dirname [info script]] .. scripts annotation.tcl]

foreach lib $::env(ANNOTATION_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ANNOTATION_NETLIST)
link_design -hier $::env(ANNOTATION_TOP)
read_spef $::env(ANNOTATION_SPEF)

# A saved report stands in for the timer's own where one is given.
set label $::env(ANNOTATION_LABEL)
if {$::env(ANNOTATION_SAVED) ne ""} {
  set annotation [annotation_read $::env(ANNOTATION_SAVED)]
} else {
  set annotation [annotation_check [file rootname $::env(ANNOTATION_REPORT)]_annotation.txt]
}

set result [expr {[dict get $annotation passed] ? "PASS" : "FAIL"}]
set report [open $::env(ANNOTATION_REPORT) w]
puts $report "$result $label"
puts $report [dict get $annotation summary]
foreach failure [dict get $annotation failures] {
  puts $report $failure
}
close $report
if {$result eq "FAIL"} {
  error "loaded drivers without parasitics in $label"
}
