# Layers of the worst paths' wires, from the global route guides

read_db $::env(FLOW_INPUT)
source flow/setup.tcl
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -global_routing

# Each guide is counted along its layer's direction, so a guide that spans several gcells gives the
# length that the router plans there.
proc guide_lengths {net} {
  set lengths {}
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box [$guide getBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set length [$box dx]
    } else {
      set length [$box dy]
    }
    dict incr lengths [$layer getName] $length
  }
  return $lengths
}

set layers {M2 M3 M4 M5 M6 M7}
set report [open $::env(PATH_REPORT) w]
puts $report [format "%-48s %8s %6s %s" endpoint slack_ps stages [join [lmap layer $layers {format %6s ${layer}_um}] " "]]
set totals {}
foreach path [find_timing_paths -path_delay max -group_path_count $::env(PATH_COUNT) -sort_by_slack] {
  set lengths {}
  set stages 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL"} continue
    incr stages
    dict for {layer length} [guide_lengths $net] {
      dict incr lengths $layer $length
    }
  }
  set row {}
  foreach layer $layers {
    set um [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] / double($dbu) : 0.0}]
    lappend row [format %6.0f $um]
    dict set totals $layer [expr {[dict exists $totals $layer] ? [dict get $totals $layer] + $um : $um}]
  }
  puts $report [format "%-48s %8.1f %6d %s" [get_full_name [get_property $path endpoint]] \
    [get_property $path slack] $stages [join $row " "]]
}
set sum [tcl::mathop::+ {*}[dict values $totals]]
puts $report "\nshare of the paths' wire by layer"
foreach layer $layers {
  puts $report [format "%-4s %5.1f%%" $layer [expr {100.0 * [dict get $totals $layer] / max($sum, 1e-9)}]]
}

# the worst path, stage by stage
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
puts $report "\nworst path, stage by stage"
puts $report [format "%-56s %-22s %8s %8s %8s %s" pin cell x_um y_um arrival_ps guides_um]
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set name [get_full_name $pin]
  set cell ""
  set x ""
  set y ""
  set inst [get_property $pin instance]
  if {$inst ne ""} {
    set db_inst [$block findInst [get_full_name $inst]]
    set cell [[$db_inst getMaster] getName]
    lassign [$db_inst getLocation] x y
    set x [format %.1f [expr {$x / double($dbu)}]]
    set y [format %.1f [expr {$y / double($dbu)}]]
  }
  set guides ""
  if {[get_property $pin direction] eq "output"} {
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net ne "NULL"} {
      set guides [join [lmap {layer length} [guide_lengths $net] {format "%s:%.0f" $layer [expr {$length / double($dbu)}]}] " "]
    }
  }
  puts $report [format "%-56s %-22s %8s %8s %8.1f %s" $name $cell $x $y [get_property $point arrival] $guides]
}
close $report
