# Hand-off SDC of one mode at one corner, with the port budgets as plain numbers

read_db $::env(FLOW_INPUT)
source flow/corners.tcl
read_spef $::env(FLOW_SPEF)

# The layout flow's switches stay out: the hand-off SDC is the one that sign-off reads.
unset -nocomplain ::env(SDC_SCAN_FREE) ::env(SDC_NO_BOUNDARY)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_SOURCE)
set_propagated_clock [all_clocks]
set output $::env(FLOW_OUTPUT)
set corner $::env(FLOW_CORNERS)

# port slacks as the project's SDC gives them, for the check in a fresh session
proc worst {args} {
  set ends [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    return none
  }
  format %.3f [get_property [lindex $ends 0] slack]
}
set slacks {}
foreach side {max min} {
  dict set slacks in_$side [worst -from [all_inputs -no_clocks] -path_delay $side]
  dict set slacks out_$side [worst -to [all_outputs] -path_delay $side]
}

# mean register clock arrival of each clock
set means {}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  dict set means $name [mean_clock_arrival $name]
}

# A delay with a reference register counts from that register's clock arrival, early or late as
# the check needs. It becomes a delay from the clock's edge with the arrival that the timer reads
# there: late for input setup and output hold, early for input hold and output setup. Output checks
# then lose the credit for the clock path that their register shares with the reference register.
proc arrivals {pin} {
  with_output_to_variable text [list report_arrival $pin]
  if {![regexp {\([^)]*\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "handoff: no rising clock arrival at [get_full_name $pin]"
  }
  list $early $late
}
set raw $::env(HANDOFF_FACTS).raw
write_sdc -no_timestamp $raw
set source [open $raw]
set lines [split [read $source] \n]
close $source
set resolved {}
set references {}
set count 0
foreach line $lines {
  if {[string match "# generated-by:*" $line]} continue
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$} \
        $line -> kind value clock middle pin rest]} {
    if {![dict exists $references $clock]} {
      dict set references $clock [list $pin {*}[arrivals [get_pins $pin]]]
    }
    lassign [dict get $references $clock] pin early late
    set side [expr {[string match "* -max*" $middle] ? "max" : "min"}]
    if {$kind eq "input"} {
      set value [expr {$value + ($side eq "max" ? $late : $early)}]
    } else {
      set value [expr {$value - ($side eq "max" ? $early : $late)}]
    }
    set line [format "set_%s_delay %.4f -clock \[get_clocks {%s}\]%s%s" $kind $value $clock $middle $rest]
    incr count
  }
  if {[string match "*-reference_pin*" $line] || [string match "*source *" $line]} {
    error "handoff: line left unresolved: $line"
  }
  lappend resolved $line
}
file delete $raw

set sdc [open $output w]
puts $sdc "# $::env(FLOW_TOP) $::env(HANDOFF_MODE) mode at the $corner corner, from $::env(HANDOFF_SDC_SOURCE) (ps, fF)"
puts $sdc "# Port delays count from the clock edge at the pin. The project's budgets count from a reference register"
puts $sdc "# near the mean clock arrival, whose late arrival is added to input setup and output hold delays and whose"
puts $sdc "# early arrival to input hold and output setup delays."
dict for {clock reference} $references {
  lassign $reference pin early late
  puts $sdc [format "# %s: mean register arrival %.1f ps, reference %s at %.1f (early) to %.1f ps (late)" \
    $clock [dict get $means $clock] $pin $early $late]
}
puts $sdc [join $resolved \n]
close $sdc

set facts [open $::env(HANDOFF_FACTS) w]
puts $facts [list corner $corner delays $count means $means references $references slacks $slacks]
close $facts
puts "handoff: $count port delays resolved, means $means, port slacks $slacks"
