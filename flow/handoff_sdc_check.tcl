# Reads a hand-off SDC in a fresh session, on the hand-off netlist and SPEF, and compares its port slacks

set corner $::env(FLOW_CORNERS)
foreach lib [concat $::env(FLOW_LIBS_[string toupper $corner]) $::env(HANDOFF_MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(FLOW_TOP)
read_spef $::env(HANDOFF_SPEF)

set sdc $::env(HANDOFF_SDC)
set text [read [set file [open $sdc]]]
close $file
set faults {}
foreach pattern {{(?n)^\s*source\s} {/opt/signoff} {-reference_pin}} {
  if {[regexp -- $pattern $text]} {
    lappend faults "the SDC matches '$pattern'"
  }
}

# The make rule fails on any message between these two lines of the log.
puts "handoff: reading $sdc"
read_sdc $sdc
puts "handoff: read $sdc"

proc worst {args} {
  set ends [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    return none
  }
  format %.3f [get_property [lindex $ends 0] slack]
}

# Input checks must read as with the project's SDC. Output checks may read worse, by up to the
# reference register's spread, because the credit for the clock path that the launching register
# shares with the reference register is gone.
set facts [read [set file [open $::env(HANDOFF_FACTS)]]]
close $file
set spread 0.0
dict for {clock reference} [dict get $facts references] {
  lassign $reference pin early late
  set spread [expr {max($spread, $late - $early)}]
}
set report [open $::env(CHECK_REPORT) w]
puts $report "sdc: $sdc"
puts $report [format "allowed: 0.5 ps either way, outputs down to %.1f ps worse" $spread]
dict for {key expected} [dict get $facts slacks] {
  lassign [split $key _] direction side
  set paths [expr {$direction eq "in" ? [list -from [all_inputs -no_clocks]] : [list -to [all_outputs]]}]
  set measured [worst {*}$paths -path_delay $side]
  puts $report "slack $key: project SDC $expected, hand-off SDC $measured"
  if {$expected eq "none" || $measured eq "none"} {
    if {$expected ne $measured} {
      lappend faults "$key paths: project SDC $expected, hand-off SDC $measured"
    }
    continue
  }
  set low [expr {$expected - 0.5 - ($direction eq "out" ? $spread : 0.0)}]
  if {$measured < $low || $measured > $expected + 0.5} {
    lappend faults "$key slack $measured against $expected"
  }
}
foreach fault $faults {
  puts $report "fault: $fault"
}
puts $report "faults: [llength $faults]"
close $report
if {[llength $faults]} {
  error "handoff: [lindex $faults 0]"
}
puts "handoff: $sdc reads alone with the port slacks of the project SDC"
