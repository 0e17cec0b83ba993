# Parasitic annotation of every driver, for the checks that read SPEF

# The timer's report is written to path and read back whole.
proc annotation_check {path} {
  report_parasitic_annotation -report_unannotated > $path
  return [annotation_read $path]
}

# A driver without parasitics passes only as an open output, whose net has no load pin and no
# output port. A driver whose parasitics miss a load fails. A line of the report that is not
# understood, or a pin that is not in the design, is an error. Returns a dict of passed, summary
# (a line) and failures (up to ten lines).
proc annotation_read {path} {
  set stream [open $path]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  set headers {unannotated {partially unannotated}}
  set section -1
  set counts {}
  set listed {{} {}}
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind] &&
        $kind eq [lindex $headers [expr {$section + 1}]]} {
      incr section
      lappend counts $count
    } elseif {$section >= 0 && [regexp {^ (\S+)$} $line -> name]} {
      lset listed $section end+1 $name
    } elseif {$section == 1 && [llength [lindex $listed 1]] && [regexp {^  \S+$} $line]} {
      # The open timer lists the missing loads of a partially annotated driver beneath it.
    } else {
      error "$path:$number: not an annotation line: $line"
    }
  }
  if {$section != 1} {
    error "$path: the report ends before its partially unannotated drivers"
  }
  foreach count $counts names $listed kind $headers {
    if {$count != [llength $names]} {
      error "$path: $count $kind drivers counted, [llength $names] listed"
    }
  }
  lassign $listed unannotated partial

  # loads
  set open 0
  set loaded {}
  foreach name $unannotated {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "$path: no pin $name in the design"
    }
    set loads {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load]} {
        lappend loads [get_full_name $other]
      }
    }
    $connected finish
    if {[llength $loads]} {
      lappend loaded [format "unannotated %s, loads %d, first %s" $name [llength $loads] [lindex $loads 0]]
    } else {
      incr open
    }
  }

  # drivers
  set drivers [expr {[llength [get_pins -hierarchical -quiet \
    -filter "is_hierarchical == 0 && (direction == output || direction == tristate || direction == bidirect)" *]] +
    [llength [get_ports -quiet -filter "direction == input || direction == bidirect" *]]}]
  set annotated [expr {$drivers - [llength $unannotated] - [llength $partial]}]
  if {$annotated < 0} {
    error "$path: more drivers unannotated than the design has ($drivers)"
  }

  set summary [format "annotation: %d of %d drivers annotated, unannotated %d open and %d loaded, %d partially annotated" \
    $annotated $drivers $open [llength $loaded] [llength $partial]]
  set failures [lrange [concat $loaded [lmap name $partial {string cat "partially annotated " $name}]] 0 9]
  return [dict create passed [expr {![llength $loaded] && ![llength $partial]}] summary $summary failures $failures]
}
