# Flat timing of one mode at one corner: the top with every block's netlist and parasitics at its instance

source [file join [file dirname [info script]] annotation.tcl]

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

# port budgets
# The SDC counts its budgets from the mean arrival over every register it sees, and here that
# takes in the banks' registers, which sit earlier than the top's. The integration notes count
# the budgets from the mean arrival at the block's own port registers, so every delay with a
# reference pin is moved to the port register nearest that mean, clock by clock.
set references {}
set notes {}
if {$::env(FLAT_PORTS) ne ""} {
  set inputs [get_ports $::env(FLAT_PORTS) -filter "direction == input"]
  set outputs [get_ports $::env(FLAT_PORTS) -filter "direction == output"]
  if {![llength $inputs] || ![llength $outputs]} {
    error "no input or no output among $::env(FLAT_PORTS)"
  }
  set reached {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -trace_arcs all] \
                 [get_fanin -to $outputs -startpoints_only -trace_arcs all]] {
    dict set reached [get_full_name [get_cells -of_objects $pin]] 1
  }

  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    set every {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} continue
      set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
      lappend every $arrival
      if {[dict exists $reached [get_full_name $cell]]} {
        dict set arrivals $pin $arrival
      }
    }
    if {![dict size $arrivals]} {
      error "no port register on $name"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set nearest [lindex [lsort -real -index 1 [lmap {pin arrival} $arrivals {list $pin [expr {abs($arrival - $mean)}]}]] 0 0]
    dict set references $name [get_full_name $nearest]
    lappend notes [format "reference %s: %s, mean of %d port registers %.1f ps (of all %d registers %.1f ps)" \
      $name [get_full_name $nearest] [dict size $arrivals] $mean [llength $every] \
      [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]]
  }

  # The delays are read back as written, in the session's units, and set again against the
  # new pin. Each port's old delays go first, since a new reference pin does not replace them.
  set written [file rootname $::env(FLAT_REPORT)].sdc
  write_sdc $written
  set stream [open $written]
  set delays {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^(set_(input|output)_delay) .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
           $line -> command kind clock pin target] && [dict exists $references $clock]} {
      lappend delays [list $command $clock $target [string map [list "{$pin}" "{[dict get $references $clock]}"] $line]]
    }
  }
  close $stream
  foreach {command clock target} [join [lsort -unique [lmap delay $delays {lrange $delay 0 2}]]] {
    un$command -clock $clock [subst $target]
  }
  foreach delay $delays {
    eval [lindex $delay 3]
  }
  write_sdc $written
  foreach note $notes {
    puts "flat-timing: $note"
  }
}

# slack
set label "$::env(FLAT_MODE) $::env(FLAT_CORNER)"
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(FLAT_PATHS)
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(FLAT_PATHS)

# annotation
# A run without any SPEF (as the tight-clock case) has nothing to annotate.
if {$::env(FLAT_TOP_SPEF) ne "" || [llength $blocks]} {
  set annotation [annotation_check $::env(FLAT_ANNOTATION)]
} else {
  set annotation [dict create passed 1 summary "annotation: not checked, no SPEF read" failures {}]
}

set result [expr {$setup < 0 || $hold < 0 || ![dict get $annotation passed] ? "FAIL" : "PASS"}]
set line [format "%s %s: setup %.1f ps, hold %.1f ps, %d blocks (%s)" $result $label $setup $hold \
  [llength $blocks] [join $blocks { }]]
set report [open $::env(FLAT_REPORT) w]
puts $report $line
puts $report [dict get $annotation summary]
foreach failure [dict get $annotation failures] {
  puts $report $failure
}
if {[llength $notes]} {
  puts $report [join $notes \n]
}
close $report
puts "flat-timing: $line"
puts "flat-timing: [dict get $annotation summary]"
if {![dict get $annotation passed]} {
  error "loaded drivers without parasitics in $label"
}
if {$result eq "FAIL"} {
  error "negative slack in $label"
}
