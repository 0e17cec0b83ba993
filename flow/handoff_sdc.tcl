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
set port_slacks {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    set slack [expr {[string is double -strict $slack] && abs($slack) < 1e9 ? [format %.3f $slack] : "none"}]
    dict set port_slacks [get_full_name $port] $side $slack
  }
}

# mean register clock arrival of each clock
set means {}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  dict set means $name [mean_clock_arrival $name]
}

# clock path credit of each output port
# An output check against a reference register gets the timer's credit for the clock path that the
# launching register shares with the reference register, 0 ps for a register that branches off at the
# clock port and up to the reference's own early-to-late spread. A port keeps the least credit of its
# registers, so that no path reads better than with the project's SDC.
set credits {}
set spreads {}
foreach side {max min} {
  set found {}
  foreach end [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 100 -unique_paths_to_endpoint] {
    dict lappend found [get_full_name [$end pin]] [expr {abs([sta::time_sta_ui [$end crpr]])}]
  }
  dict for {port values} $found {
    set least [tcl::mathfunc::min {*}$values]
    set spread [expr {[tcl::mathfunc::max {*}$values] - $least}]
    dict set credits $side $port $least
    if {$spread > 0.05} {
      dict set spreads $port $side [format %.3f $spread]
    }
  }
}

# A delay with a reference register counts from that register's clock arrival, early or late as
# the check needs. It becomes a delay from the clock's edge with the arrival that the timer reads
# there: late for input setup and output hold, early for input hold and output setup. Output delays
# then take back their port's credit. A line without -max or -min holds both, and is split.
proc arrivals {pin} {
  with_output_to_variable text [list report_arrival $pin]
  if {![regexp {\([^)]*\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "handoff: no rising clock arrival at [get_full_name $pin]"
  }
  list $early $late
}
proc port_credit {side ports} {
  global credits
  tcl::mathfunc::min {*}[lmap port $ports {
    expr {[dict exists $credits $side $port] ? [dict get $credits $side $port] : 0.0}
  }]
}
set raw $::env(HANDOFF_FACTS).raw
write_sdc -no_timestamp $raw
set source [open $raw]
set lines [split [read $source] \n]
close $source
set resolved {}
set references {}
set given {}
set count 0
foreach line $lines {
  if {[string match "# generated-by:*" $line]} continue
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$} \
        $line -> kind value clock middle pin rest]} {
    if {![dict exists $references $clock]} {
      dict set references $clock [list $pin {*}[arrivals [get_pins $pin]]]
    }
    lassign [dict get $references $clock] pin early late
    if {[regexp {\s-(max|min)\M} $middle -> side]} {
      set sides [list $side]
    } else {
      set sides {max min}
    }
    regsub -all {\s-(max|min)\M} $middle {} middle
    set ports [regexp -all -inline {\[get_ports \{[^\}]*\}\]} $rest]
    set ports [lmap port $ports {string range $port 12 end-2}]
    foreach side $sides {
      if {$kind eq "input"} {
        set delay [expr {$value + ($side eq "max" ? $late : $early)}]
      } else {
        set credit [port_credit $side $ports]
        set delay [expr {$value - ($side eq "max" ? $early + $credit : $late - $credit)}]
        foreach port $ports {
          dict set given $clock $side $port $credit
        }
      }
      lappend resolved [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s%s%s" $kind $delay $clock $side $middle $rest]
      incr count
    }
    continue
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
puts $sdc "# early arrival to input hold and output setup delays. Output delays also take back the timer's credit for the"
puts $sdc "# clock path that the port's register shares with the reference register, so each port reads the slack that"
puts $sdc "# the project's SDC gives it. A port with several registers takes the least credit among them."
dict for {clock reference} $references {
  lassign $reference pin early late
  set range {}
  if {[dict exists $given $clock]} {
    set values [concat {*}[lmap side [dict keys [dict get $given $clock]] {dict values [dict get $given $clock $side]}]]
    set range [format ", output credit %.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  puts $sdc [format "# %s: mean register arrival %.1f ps, reference %s at %.1f (early) to %.1f ps (late)%s" \
    $clock [dict get $means $clock] $pin $early $late $range]
}
puts $sdc [join $resolved \n]
close $sdc

set facts [open $::env(HANDOFF_FACTS) w]
puts $facts [list corner $corner delays $count means $means references $references slacks $slacks \
  spreads $spreads ports $port_slacks]
close $facts
puts "handoff: $count port delays resolved, means $means, port slacks $slacks"
