# scan_en from its port to every SE pin, against the shift period less the port's input budget

source [file join [file dirname [info script]] annotation.tcl]

foreach lib $::env(SCAN_ENABLE_LIBS) {
  read_liberty $lib
}

# design
# A level alone is read from its routed database. The top is read flat, from both netlists, with
# each bank's parasitics at its instance, so that the banks' own trees are timed.
if {$::env(SCAN_ENABLE_DB) ne ""} {
  read_db $::env(SCAN_ENABLE_DB)
} else {
  foreach netlist $::env(SCAN_ENABLE_NETLISTS) {
    read_verilog $netlist
  }
  link_design -hier $::env(SCAN_ENABLE_TOP)
}
read_spef $::env(SCAN_ENABLE_SPEF)
set blocks {}
if {$::env(SCAN_ENABLE_BLOCK) ne ""} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $::env(SCAN_ENABLE_BLOCK)} {
      lappend blocks [get_full_name $cell]
    }
  }
  if {![llength $blocks]} {
    error "no instance of $::env(SCAN_ENABLE_BLOCK) in the design"
  }
  foreach path $blocks {
    read_spef -path $path $::env(SCAN_ENABLE_BLOCK_SPEF)
  }
}

# constraints
set ::clock_tree_built 1
read_sdc $::env(SCAN_ENABLE_SDC)
set_propagated_clock [all_clocks]
set port [get_ports scan_en]
set clock [get_clocks clk]
if {![llength $port] || ![llength $clock]} {
  error "no scan_en port or no clk clock"
}
set period [get_property $clock period]

# The budget is read back from the SDC as written, in the session's units, and the largest
# max delay on scan_en counts.
set written [file rootname $::env(SCAN_ENABLE_REPORT)].sdc
write_sdc $written
set stream [open $written]
set budget ""
while {[gets $stream line] >= 0} {
  if {[regexp {^set_input_delay (\S+) .*\[get_ports \{([^\}]*)\}\]$} $line -> delay ports] &&
      [lsearch -exact $ports scan_en] >= 0 && [string first " -min " $line] < 0} {
    if {$budget eq "" || $delay > $budget} {
      set budget $delay
    }
  }
}
close $stream
if {$budget eq ""} {
  error "no max input delay on scan_en in $::env(SCAN_ENABLE_SDC)"
}
set limit [expr {$period - $budget}]

# The shift SDC holds scan_en at 1, which would stop every arrival at the port. The port's delay
# is set to 0 against the ideal clock, so that each arrival is the delay through the tree alone.
unset_case_analysis $port
unset_input_delay -clock $clock $port
set_input_delay 0 -clock $clock $port

# scan enable pins
# Clock gates have SE pins before scan insertion too, so a level counts only if it has scan flops.
# Spare flops hold SE tied low until a change puts them on a chain, so they are counted apart.
set pins {}
set flops 0
set gates 0
set spares 0
foreach pin [get_pins -hierarchical */SE] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match spare_* [lindex [split [get_full_name $cell] /] end]]} {
    incr spares
    continue
  }
  if {[string match SDF* $master]} {
    incr flops
  } elseif {[string match ICG* $master]} {
    incr gates
  } else {
    continue
  }
  lappend pins $pin
}
if {!$flops} {
  error "no SE pin of a scan flop ($gates of clock gates)"
}

# arrivals
set worst ""
set worst_arrival -1
set unreached {}
set late {}
foreach pin $pins {
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  if {$arrival < 0 || $arrival > 1e20} {
    lappend unreached [get_full_name $pin]
    continue
  }
  if {$arrival > $worst_arrival} {
    set worst_arrival $arrival
    set worst [get_full_name $pin]
  }
  if {$arrival > $limit} {
    lappend late [format "%s %.1f ps" [get_full_name $pin] $arrival]
  }
}
if {$worst ne ""} {
  report_checks -path_delay max -from $port -to [get_pins $worst] -fields {slew cap fanout} -digits 1 \
    > [file rootname $::env(SCAN_ENABLE_REPORT)]_path.txt
}

# annotation
set annotation [annotation_check [file rootname $::env(SCAN_ENABLE_REPORT)]_annotation.txt]

# report
set result [expr {[llength $unreached] || [llength $late] || ![dict get $annotation passed] ? "FAIL" : "PASS"}]
set line [format "%s %s: %d SE pins (%d flops, %d clock gates), worst %.1f ps at %s, limit %.1f ps (period %.1f less budget %.1f), %d late, %d not reached, %d spare flops apart" \
  $result $::env(SCAN_ENABLE_LABEL) [llength $pins] $flops $gates $worst_arrival $worst $limit $period $budget \
  [llength $late] [llength $unreached] $spares]
set report [open $::env(SCAN_ENABLE_REPORT) w]
puts $report $line
foreach pin [lrange $late 0 9] {
  puts $report "late $pin"
}
foreach pin [lrange $unreached 0 9] {
  puts $report "not reached $pin"
}
puts $report [dict get $annotation summary]
foreach failure [dict get $annotation failures] {
  puts $report $failure
}
close $report
puts "scan-enable: $line"
puts "scan-enable: [dict get $annotation summary]"
if {![dict get $annotation passed]} {
  error "loaded drivers without parasitics in $::env(SCAN_ENABLE_LABEL)"
}
if {$result eq "FAIL"} {
  error "scan_en misses its SE pins in $::env(SCAN_ENABLE_LABEL)"
}
