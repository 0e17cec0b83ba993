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

# Every port must read the slack that the project's SDC gives it, within 0.5 ps either way. An output
# whose registers get different clock path credits may read worse by their spread, since the hand-off
# SDC gives it the least. A negative slack is a fault unless the project's SDC has one there too.
set facts [read [set file [open $::env(HANDOFF_FACTS)]]]
close $file
set spreads [dict get $facts spreads]
set report [open $::env(CHECK_REPORT) w]
puts $report "sdc: $sdc"
puts $report "allowed: 0.5 ps either way on every port, outputs worse by their registers' spread of credit"
dict for {key expected} [dict get $facts slacks] {
  lassign [split $key _] direction side
  set paths [expr {$direction eq "in" ? [list -from [all_inputs -no_clocks]] : [list -to [all_outputs]]}]
  puts $report "slack $key: project SDC $expected, hand-off SDC [worst {*}$paths -path_delay $side]"
}

set compared 0
set lowest {}
set highest {}
dict for {name expected_slacks} [dict get $facts ports] {
  set port [get_ports $name]
  foreach side {max min} {
    set expected [dict get $expected_slacks $side]
    set measured [get_property $port slack_$side]
    set measured [expr {[string is double -strict $measured] && abs($measured) < 1e9 ? [format %.3f $measured] : "none"}]
    if {$expected eq "none" || $measured eq "none"} {
      if {$expected ne $measured} {
        lappend faults "$name $side: project SDC $expected, hand-off SDC $measured"
      }
      continue
    }
    incr compared
    set difference [expr {$measured - $expected}]
    if {![llength $lowest] || $difference < [lindex $lowest 0]} {
      set lowest [list $difference $name $side]
    }
    if {![llength $highest] || $difference > [lindex $highest 0]} {
      set highest [list $difference $name $side]
    }
    set spread [expr {[dict exists $spreads $name $side] ? [dict get $spreads $name $side] : 0.0}]
    if {$difference < -0.5 - $spread || $difference > 0.5} {
      lappend faults "$name $side slack $measured against $expected"
    } elseif {$measured < 0 && $expected >= 0} {
      lappend faults "$name $side slack $measured negative, project SDC $expected"
    }
  }
}
if {$compared} {
  puts $report [format "ports: %d slacks compared, hand-off minus project %+.3f ps (%s %s) to %+.3f ps (%s %s)" \
    $compared {*}$lowest {*}$highest]
} else {
  lappend faults "no port slack to compare"
}
foreach fault [lrange $faults 0 19] {
  puts $report "fault: $fault"
}
if {[llength $faults] > 20} {
  puts $report "fault: [expr {[llength $faults] - 20}] more"
}
puts $report "faults: [llength $faults]"
close $report
if {[llength $faults]} {
  error "handoff: [lindex $faults 0]"
}
puts "handoff: $sdc reads alone with the port slacks of the project SDC"
