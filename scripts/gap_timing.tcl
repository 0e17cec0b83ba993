# Functional timing of one corner with a chosen SPEF, one corner a session as sign-off runs it.
# Reads the layout's database where GAP_DB is set, else its netlist, so that it runs in either timer.

source [file join [file dirname [info script]] annotation.tcl]

foreach lib $::env(GAP_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(GAP_DB)]} {
  read_db $::env(GAP_DB)
} else {
  read_verilog $::env(GAP_NETLIST)
  link_design $::env(GAP_TOP)
}
read_spef $::env(GAP_SPEF)

set role $::env(GAP_ROLE)
set folder $::env(GAP_OUTPUT)
file mkdir $folder
set annotation [annotation_check $folder/annotation_$role.txt]
puts [join [concat [list [dict get $annotation summary]] [dict get $annotation failures]] \n]
if {![dict get $annotation passed]} {
  error "loaded drivers without parasitics from $::env(GAP_SPEF)"
}

set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)
set_propagated_clock [all_clocks]

# every endpoint's worst path, in the summary form that the gap table reads
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -format summary -group_path_count 1000000 -endpoint_path_count 1 \
    > $folder/final_ends_${check}_$role.txt
}
report_worst_slack -max
report_worst_slack -min
