# Clock tree: register tree with the SRAM clock pins hung on it, budgets behind the tree, repair

read_db $::env(FLOW_INPUT)
source flow/corners.tcl
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the flops
# around them. Their clock pins are taken off the root here and driven from the register tree
# once it stands.
# A pin behind a memory clock gate (an ICG that clocks that pin alone) is hung with its gate:
# the gate's clock pin comes off the root instead, and the pin stays on the gate's output.
set hung_masters [expr {[info exists ::env(CTS_HUNG_MACROS)] ? $::env(CTS_HUNG_MACROS) : "fakeregfile_*"}]
set macro_clocks {}
set memory_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match $hung_masters [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || ![get_property $pin is_clock]} continue
    set net [$iterm getNet]
    set gate ""
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] &&
        [llength [$net getITerms]] == 2} {
      set gate [$driver getInst]
    }
    if {$gate eq ""} {
      lappend macro_clocks [list $iterm $net ""]
      $iterm disconnect
    } else {
      set gate_clock [$gate findITerm CLK]
      lappend macro_clocks [list $iterm [$gate_clock getNet] $gate]
      $gate_clock disconnect
      $net setSigType CLOCK
      incr memory_gates
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the root, $memory_gates of them with their memory clock gates"

# lockup latches
# The tree builder gives a latch that is transparent while its clock is low a leaf buffer of its
# own, which cost the bank 176 more clock buffers for its 98 latches. The scan chains' lockup
# latches are therefore taken off the root here, and each is hung on the leaf net of the flop
# that launches into it once the tree stands.
set lockups {}
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  set source [[$inst findITerm D] getNet]
  set launch ""
  while {$source ne "NULL" && [$source getFirstOutput] ne "NULL"} {
    set driver [[$source getFirstOutput] getInst]
    if {[string match SDF* [[$driver getMaster] getName]]} {
      set launch $driver
      break
    }
    set inputs [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $inputs] != 1} break
    set source [[lindex $inputs 0] getNet]
  }
  if {$launch eq ""} {
    error "no scan flop launches into [$inst getName]"
  }
  lappend lockups [list [$inst findITerm CLK] $launch]
  [$inst findITerm CLK] disconnect
}

# register tree
set max_skew [expr {[info exists ::env(CTS_MAX_SKEW)] ? $::env(CTS_MAX_SKEW) : 25}]
set max_slew [expr {[info exists ::env(CTS_MAX_SLEW)] ? $::env(CTS_MAX_SLEW) : 45}]
clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew
# Each latch also moves beside its launching flop, so that the leaf net's wire does not run to
# where the placer put the latch, between the two branches, which broke the clock slew limit.
foreach entry $lockups {
  lassign $entry clock launch
  $clock connect [[$launch findITerm CLK] getNet]
  [$clock getInst] setLocation {*}[$launch getLocation]
}
puts "cts: [llength $lockups] lockup latches hung on the leaf nets of their launching flops"

proc lib_cell_of {inst} {
  lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0
}

proc is_inverter {inst} {
  set cell [lib_cell_of $inst]
  expr {$cell ne "" && [get_property $cell is_inverter]}
}

# Leaf nets: nets of the tree that reach a register's clock pin with the root's polarity, found
# from the root through buffers and inverters. The tree builder may start a tree with a pair of
# inverters. Clock gates end the search.
proc leaf_nets {root} {
  set leaves {}
  set pending [list [list $root 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set reaches_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set reaches_register 1
        continue
      }
      set cell [lib_cell_of $inst]
      if {$cell eq "" || (![get_property $cell is_buffer] && ![get_property $cell is_inverter])} continue
      set next [expr {[get_property $cell is_inverter] ? !$inverted : $inverted}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [list [$out getNet] $next]
        }
      }
    }
    if {$reaches_register && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_of {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the nets from a leaf net's driver up to the root with the leaf's polarity, leaf first
proc nets_above {net} {
  set chain {}
  set inverted 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set input ""
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal]} {
        set input [$term getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} break
    if {[is_inverter [$driver getInst]]} {
      set inverted [expr {!$inverted}]
    }
    if {!$inverted} {
      lappend chain $input
    }
    set net $input
  }
  return $chain
}

# SRAM clock drivers
# Each SRAM clock pin gets a buffer of its own, which keeps the macro pin's 25 fF off the flops'
# leaf nets. The buffer is fed from the net of the register tree, near the SRAM, whose arrival
# clocks the SRAM a set lead ahead of the flops (CTS_MACRO_LEAD, slow corner). The SRAM inputs
# have over 500 ps of setup to spare but need about 50 ps of hold, and the read data gains
# the lead, so the lead saves hold buffers on every data and mask pin. A memory clock gate
# stands beside its SRAM pin, ahead of the buffer, and the tree net feeds the gate, so that
# the lead holds at the pin through the gate.
set macro_lead [expr {[info exists ::env(CTS_MACRO_LEAD)] ? $::env(CTS_MACRO_LEAD) : 70}]
set macro_buffer [expr {[info exists ::env(CTS_MACRO_BUFFER)] ? $::env(CTS_MACRO_BUFFER) : "BUFx12f_ASAP7_75t_L"}]
set macro_master [[ord::get_db] findMaster $macro_buffer]
# A tree net whose driver stands further than this from the SRAM pin is not a candidate: the
# branch to the pin would be a long unbuffered wire. At the top, six FIFO write gates hung on one
# net 150 to 230 um from its BUFx12f read 352 ps of slew at sign-off, over its 320 ps limit.
set macro_reach [expr {([info exists ::env(CTS_MACRO_REACH)] ? $::env(CTS_MACRO_REACH) : 100) * $dbu}]
estimate_parasitics -placement
set index 0
set leaves_of {}
foreach entry $macro_clocks {
  lassign $entry iterm root gate
  set root_name [$root getName]
  if {![dict exists $leaves_of $root_name]} {
    set leaves [leaf_nets $root]
    set total 0.0
    set count 0
    foreach leaf $leaves {
      foreach term [$leaf getITerms] {
        if {[$term isInputSignal] && [[$term getInst] getMaster] ne "NULL" && [[[$term getInst] getMaster] isSequential]} {
          set total [expr {$total + [get_property [pin_of $term] arrival_max_rise]}]
          incr count
        }
      }
    }
    set mean [expr {$count ? $total / $count : 0.0}]
    dict set leaves_of $root_name [list $leaves $mean]
    puts [format "cts: %d leaf nets behind %s, registers clocked at %.1f on average" [llength $leaves] $root_name $mean]
  }
  lassign [dict get $leaves_of $root_name] leaves mean
  if {![llength $leaves]} {
    if {$gate eq ""} {
      $iterm connect $root
    } else {
      [$gate findITerm CLK] connect $root
    }
    continue
  }

  # nearest leaf net, by its driver
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    if {[net_driver $leaf] eq ""} continue
    lassign [[[net_driver $leaf] getInst] getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  # The buffer is tried on the leaf net and on each net above it, and stays on the one whose
  # arrival at the SRAM pin comes nearest the target.
  set driver [odb::dbInst_create $block $macro_master "cts_macro_clock_$index"]
  set net [odb::dbNet_create $block "cts_macro_clock_net_$index"]
  $net setSigType CLOCK
  set driver_input ""
  foreach term [$driver getITerms] {
    if {[$term isInputSignal]} {
      set driver_input $term
    } elseif {[$term isOutputSignal]} {
      $term connect $net
    }
  }
  if {$gate ne ""} {
    set gated [$iterm getNet]
    $iterm disconnect
    $driver_input connect $gated
    set driver_input [$gate findITerm CLK]
    $gate setLocation [expr {$x - 4 * $dbu}] $y
    $gate setPlacementStatus PLACED
  }
  $iterm connect $net
  $driver setLocation [expr {$x - 2 * $dbu}] $y
  $driver setPlacementStatus PLACED
  set target [expr {$mean - $macro_lead}]
  set chosen ""
  set error 0
  # nets within reach, or the one with the nearest driver where none is
  set candidates {}
  set nearest ""
  set nearest_distance 0
  foreach candidate [concat [list $best] [nets_above $best]] {
    if {[net_driver $candidate] eq ""} break
    lassign [[[net_driver $candidate] getInst] getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance <= $macro_reach} {
      lappend candidates $candidate
    }
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $candidate
      set nearest_distance $distance
    }
  }
  if {![llength $candidates]} {
    set candidates [list $nearest]
  }
  foreach candidate $candidates {
    $driver_input connect $candidate
    estimate_parasitics -placement
    set miss [expr {abs([get_property [pin_of $iterm] arrival_max_rise] - $target)}]
    if {$chosen eq "" || $miss < $error} {
      set chosen $candidate
      set error $miss
    }
    $driver_input disconnect
  }
  $driver_input connect $chosen
  incr index
}
estimate_parasitics -placement
foreach entry $macro_clocks {
  set pin [pin_of [lindex $entry 0]]
  set gate [lindex $entry 2]
  puts [format "cts: %s clocked at %.1f%s" [get_full_name $pin] [get_property $pin arrival_max_rise] \
    [expr {$gate eq "" ? "" : " through [$gate getName]"}]]
}
global_connect
detailed_placement

# budgets behind the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# repair at both corners
set hold_margin [expr {[info exists ::env(CTS_HOLD_MARGIN)] ? $::env(CTS_HOLD_MARGIN) : 10}]
estimate_parasitics -placement
repair_design
set setup_margin [expr {[info exists ::env(CTS_SETUP_MARGIN)] ? $::env(CTS_SETUP_MARGIN) : 10}]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# clock port buffers
# A clock port whose pin lies below the clock layers gets a buffer right at the pin. The port's
# own wire is then only the way into that buffer, and the wire on to the root of the tree keeps to
# the clock layers. The buffer adds the same delay to every register of its clock, so it goes in
# after the repairs, which it would not change.
set clock_level [[[ord::get_db_tech] findLayer [lindex [split [dict get $rules_clock_layers $role] -] 0]] getRoutingLevel]
set port_buffer [expr {[info exists ::env(CTS_PORT_BUFFER)] ? $::env(CTS_PORT_BUFFER) : "BUFx12f_ASAP7_75t_L"}]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach port [expr {[info exists ::env(FLOW_CLOCK_PORTS)] ? $::env(FLOW_CLOCK_PORTS) : "clk"}] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
  set level 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [expr {max($level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
  if {$level >= $clock_level} continue
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax] - [[[ord::get_db] findMaster $port_buffer] getWidth]) / 2}]
  set y [expr {[$pin yMin] < [$core yMin] ? [$core yMin] : [$core yMax] - $row_height}]
  set buffer [insert_buffer -buffer_cell [get_lib_cells */$port_buffer] -net [get_nets [[$bterm getNet] getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name cts_port_$port -net_name cts_port_${port}_net]
  set_dont_touch $buffer
  puts "cts: $port buffered at its pin by [get_full_name $buffer]"
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 10 > $results/7_cts_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -format end -group_path_count 10 > $results/7_cts_hold_$corner.txt
}
report_worst_slack -max > $results/7_cts_wns.txt
report_tns > $results/7_cts_tns.txt
report_worst_slack -min > $results/7_cts_whs.txt
report_tns -min > $results/7_cts_ths.txt
report_clock_skew > $results/7_cts_skew.txt
report_cts -out_file $results/7_cts_tree.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/7_cts_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $results/7_cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/7_cts_electrical.txt
report_design_area > $results/7_cts_area.txt
report_cell_usage > $results/7_cts_cells.txt

write_db $::env(FLOW_OUTPUT)
