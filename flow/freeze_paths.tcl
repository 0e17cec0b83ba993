# Slack of the paths through the change's new nets, at the slow and fast corners, on the final
# layout's parasitics

read_db $::env(FLOW_INPUT)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

set nets {}
set file [open $::env(FREEZE_RECORD)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] kind name
  if {$kind eq "net" && [[ord::get_db_block] findNet $name] ne "NULL" &&
      [llength [[[ord::get_db_block] findNet $name] getITerms]] > 1} {
    lappend nets $name
  }
}
close $file

set report [open $::env(FREEZE_PATHS) w]
puts $report [format "%-22s %-6s %10s %10s  %s" net corner setup_ps hold_ps "worst setup endpoint"]
proc slack_of {path} {
  if {$path eq ""} {
    return "-"
  }
  format %.1f [get_property $path slack]
}

foreach name [lsort $nets] {
  set pins [get_pins -of_objects [get_nets $name] -filter "direction == input"]
  foreach corner $corners {
    set setup_path [lindex [find_timing_paths -through $pins -path_delay max -scenes $corner] 0]
    set hold_path [lindex [find_timing_paths -through $pins -path_delay min -scenes $corner] 0]
    set endpoint [expr {$setup_path eq "" ? "no timed path" : [get_full_name [get_property $setup_path endpoint]]}]
    puts $report [format "%-22s %-6s %10s %10s  %s" $name $corner [slack_of $setup_path] [slack_of $hold_path] $endpoint]
  }
}
close $report
