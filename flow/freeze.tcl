# Counter freeze (CTRL[3]) made in metal on the released top: spare cells take the new logic,
# only the nets that gain or lose a pin are routed again, and no cell moves.

read_db $::env(FLOW_INPUT)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set record_path $::env(FREEZE_RECORD)
set change_top_level [[[ord::get_db_tech] findLayer [lindex [split $::env(FREEZE_LAYERS) -] 1]] getRoutingLevel]

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

proc inst_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "freeze: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "freeze: [$inst getName]/$pin is not connected"
  }
  $term getNet
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc driver_inst {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "freeze: net [$net getName] has no driver"
  }
  $driver getInst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_buffer {inst} {
  string match BUF* [master_of $inst]
}

# the first cell ahead of a net that is not a buffer
proc logic_driver {net} {
  set inst [driver_inst $net]
  while {[is_buffer $inst]} {
    set inst [driver_inst [pin_net $inst A]]
  }
  return $inst
}

# the highest routing level that a net's wire reaches, 0 for no wire
proc wire_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set level 0
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via ne "NULL" ? [$via getTopLayer] : [[$shape getVia] getTopLayer]}]
    } else {
      set layer [$shape getTechLayer]
    }
    set level [expr {max($level, [$layer getRoutingLevel])}]
  }
  return $level
}

# A net may be routed again only if its wire stays on the change's layers.
proc on_change_layers {net} {
  expr {[wire_level $net] <= $::change_top_level}
}

# the net and every net that buffers drive from it, at any depth
proc buffered_copies {net} {
  set copies [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending next]
    foreach term [$next getITerms] {
      if {![$term isInputSignal] || ![is_buffer [$term getInst]]} continue
      set output [pin_net [$term getInst] Y]
      if {$output ni $copies} {
        lappend copies $output
        lappend pending $output
      }
    }
  }
  return $copies
}

# the distance from a point to the nearest cell on a net
proc net_distance {net point} {
  lassign $point x y
  set best ""
  foreach term [$net getITerms] {
    lassign [center [$term getInst]] at_x at_y
    set distance [expr {abs($at_x - $x) + abs($at_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# the net of a list nearest a point whose wire stays on the change's layers
proc nearest_net {nets point what} {
  set best ""
  foreach net $nets {
    if {![on_change_layers $net]} continue
    set distance [net_distance $net $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "freeze: no net for $what on the change's layers"
  }
  return $best
}

proc expect_master {inst pattern what} {
  if {![string match $pattern [master_of $inst]]} {
    error "freeze: $what is [$inst getName] ([master_of $inst]), not $pattern"
  }
}

# points of change in the released netlist
# CTRL[2]: next state (A1 A2 A3) | (B1 B2) with A1 = write or reset, A2 = out of reset,
# A3 = write data bit 2, B1 = the bit, B2 = hold. The freeze bit copies it with data bit 3.
set inject [inst_named {u_config.cfg_inject$_DFFE_PP_}]
set inject_gate [driver_inst [pin_net $inject D]]
expect_master $inject_gate AO32x1_* "the CTRL[2] next-state gate"
set write_or_reset [pin_net $inject_gate A1]
set running [pin_net $inject_gate A2]
set hold_ctrl [pin_net $inject_gate B2]

# write data bit 3 feeds AGE_LIMIT[3] in the same place as bit 2 feeds CTRL[2]
set age3 [inst_named {u_config.cfg_age_limit[3]$_DFFE_PP_}]
set age3_gate [driver_inst [pin_net $age3 D]]
expect_master $age3_gate AO32x1_* "the AGE_LIMIT[3] next-state gate"
set data3 [pin_net $age3_gate A3]
set data_flops {}
foreach net [list [pin_net $inject_gate A3] $data3] {
  set inverter [driver_inst $net]
  expect_master $inverter INV* "the write data inverter"
  set flop [driver_inst [pin_net $inverter A]]
  if {![regexp {^u_host_input\.write_main\\?\[(\d+)\\?\]} [$flop getName] -> bit]} {
    error "freeze: write data comes from [$flop getName]"
  }
  lappend data_flops $bit
}
if {[lindex $data_flops 1] != [lindex $data_flops 0] + 1} {
  error "freeze: data bits 2 and 3 come from write_main bits $data_flops"
}

# The event registers load their event and the reset term through an AND2. The reset input,
# traced through buffers, comes from the same inverter as the CTRL gate's A2.
set running_source [driver_inst $running]
set event_pins {}
foreach kind {parity_q poison_q drop_q} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set flop [inst_named "u_config.${kind}\[$bit\]\$_DFF_P_"]
    set gate [logic_driver [pin_net $flop D]]
    expect_master $gate AND2x* "the $kind\[$bit\] event gate"
    set found {}
    foreach pin {A B} {
      if {[logic_driver [pin_net $gate $pin]] eq $running_source} {
        lappend found [$gate findITerm $pin]
      }
    }
    if {[llength $found] != 1} {
      error "freeze: [$gate getName] has [llength $found] reset inputs"
    }
    lappend event_pins [lindex $found 0]
  }
}

# Answer bit 3: (A1 A2 A3) | (B1 B2) with A2 = A3 = the selected register's bit 3.
set answer3 [inst_named {u_config.answer_data[3]$_DFFE_PP_}]
set answer3_gate [driver_inst [pin_net $answer3 D]]
expect_master $answer3_gate AO32x1_* "the answer bit 3 gate"
set read_bit3 [pin_net $answer3_gate A2]
if {[pin_net $answer3_gate A3] ne $read_bit3} {
  error "freeze: the answer bit 3 gate has two read values"
}

# The CTRL select: in the answer bit 2 cone, the OR term of an OA332 that holds CTRL[2] (through
# buffers) also holds the inverted select, (hold | !inject | !select).
set answer2 [inst_named {u_config.answer_data[2]$_DFFE_PP_}]
set answer2_gate [driver_inst [pin_net $answer2 D]]
expect_master $answer2_gate AO21x* "the answer bit 2 gate"
set inverter [driver_inst [pin_net $answer2_gate B]]
expect_master $inverter INV* "the answer bit 2 inverter"
set select_gate [driver_inst [pin_net $inverter A]]
expect_master $select_gate OA332x* "the answer bit 2 select gate"
set inject_out [pin_net $inject QN]
set hold_answer [pin_net $answer2_gate A2]
set select {}
foreach group {A B C} {
  set nets [lmap term [$select_gate getITerms] {
    expr {[string match $group? [[$term getMTerm] getName]] ? [$term getNet] : [continue]}
  }]
  set has_inject 0
  foreach net $nets {
    set source [driver_inst $net]
    while {[is_buffer $source]} {
      set next [pin_net $source A]
      set source [driver_inst $next]
    }
    if {[$source getName] eq [$inject getName]} {
      set has_inject 1
    }
  }
  if {!$has_inject} continue
  foreach net $nets {
    if {$net eq $hold_answer} continue
    set source [driver_inst $net]
    if {[string match INV* [master_of $source]] && [driver_inst [pin_net $source A]] ne $inject} {
      lappend select [pin_net $source A]
    }
  }
}
if {[llength $select] != 1} {
  error "freeze: [llength $select] CTRL selects found"
}
set select [lindex $select 0]
puts "freeze: CTRL select [$select getName] from [[driver_inst $select] getName] ([master_of [driver_inst $select]])"

# event gates in clusters along the band, split where the gap between neighbours passes 50 um
set event_pins [lsort -command {apply {{a b} {
  expr {[lindex [center [$a getInst]] 0] - [lindex [center [$b getInst]] 0]}
}}} $event_pins]
set clusters {}
set cluster {}
set last_x ""
foreach term $event_pins {
  set x [lindex [center [$term getInst]] 0]
  if {$last_x ne "" && [um [expr {$x - $last_x}]] > 50} {
    lappend clusters $cluster
    set cluster {}
  }
  lappend cluster $term
  set last_x $x
}
lappend clusters $cluster

proc centroid {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

proc midpoint {a b} {
  list [expr {([lindex $a 0] + [lindex $b 0]) / 2}] [expr {([lindex $a 1] + [lindex $b 1]) / 2}]
}

# spares from the record, nearest first by Manhattan distance to the logic that each one serves
set spares {}
set file [open $::env(FREEZE_SPARES)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name master group
  dict set spares $name [list $master $group]
}
close $file

set used {}
proc take_spare {role pattern target} {
  global spares used block
  set best ""
  foreach name [dict keys $spares] {
    lassign [dict get $spares $name] master group
    if {![string match $pattern $master] || [dict exists $used $name]} continue
    set inst [$block findInst $name]
    lassign [center $inst] x y
    set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "freeze: no unused $pattern spare for $role"
  }
  dict set used [$best getName] [list $role [um $best_distance]]
  puts [format "freeze: %-16s %-22s %-20s %6.1f um from its logic" $role [$best getName] [master_of $best] [um $best_distance]]
  return $best
}

set flop [take_spare freeze_register SDFHx1_* [center $inject]]
set next_gate [take_spare freeze_next AO32x1_* [midpoint [center $inject_gate] [center $flop]]]
set inverter [take_spare freeze_inverter INVx1_* [midpoint [center $flop] [center $answer3_gate]]]
set answer_gate [take_spare answer_bit3 AO21x1_* [center $answer3_gate]]
set driver [take_spare count_driver BUFx4_* [center $flop]]
set count_gates {}
set index 0
foreach cluster $clusters {
  lappend count_gates [take_spare count_enable_$index AND2x2_* [centroid [lmap term $cluster {$term getInst}]]]
  incr index
}
set repeater [take_spare count_repeater BUFx4_* [centroid $count_gates]]

# the scan neighbours: the nearest flop of the same clock branch whose chain goes on to another
# flop of that branch
source scripts/scan_trace.tcl
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [$net getFirstOutput]
    if {$source eq "NULL"} {
      return ""
    }
    set cell [$source getInst]
    if {[string match ICG* [master_of $cell]]} {
      return [$cell getName]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
set branch [clock_branch $inject]
lassign [center $flop] flop_x flop_y
set candidates {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [master_of $inst]] || [string match spare_* [$inst getName]]} continue
  lassign [center $inst] x y
  lappend candidates [list [expr {abs($x - $flop_x) + abs($y - $flop_y)}] $inst]
}
set neighbour ""
foreach candidate [lsort -real -index 0 $candidates] {
  set inst [lindex $candidate 1]
  if {[clock_branch $inst] ne $branch} continue
  set next [scan_successors [pin_net $inst QN]]
  if {[llength $next] != 1 || [lindex $next 0 0] ne "flop"} continue
  set following [lindex $next 0 1]
  if {[clock_branch $following] ne $branch} continue
  if {![on_change_layers [pin_net $inst CLK]] || ![on_change_layers [pin_net $following SI]]} continue
  set neighbour $inst
  break
}
set scan_enable ""
foreach candidate [lsort -real -index 0 $candidates] {
  set net [pin_net [lindex $candidate 1] SE]
  if {[on_change_layers $net]} {
    set scan_enable $net
    break
  }
}
if {$neighbour eq ""} {
  error "freeze: no flop of branch $branch to join on a chain"
}
puts [format "freeze: scan chain %s -> freeze register -> %s, clock %s (branch %s)" [$neighbour getName] \
  [$following getName] [[pin_net $neighbour CLK] getName] $branch]

# edits
# Spares, their ties and the bus trunks are dont_touch. Each net that a pin leaves or joins has it
# lifted for the edit and set again after; the record lists those nets.
set touched {}
set kept {}
proc touch {net} {
  global touched kept
  if {[$net isDoNotTouch]} {
    dict set kept $net 1
    $net setDoNotTouch 0
  }
  dict set touched $net 1
}
proc move_pin {term net} {
  set old [$term getNet]
  if {$old ne "NULL"} {
    touch $old
  }
  touch $net
  $term disconnect
  $term connect $net
}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "freeze: net $name exists"
  }
  dict set ::touched $net 1
  return $net
}

foreach name [dict keys $used] {
  [$block findInst $name] setDoNotTouch 0
}
set freeze_next [new_net freeze_next]
set freeze_n [new_net freeze_n]
set freeze [new_net freeze]
set freeze_n_south [new_net freeze_n_south]
set freeze_n_band [new_net freeze_n_band]
set answer_value [new_net answer_value_3]

# freeze register, copied from CTRL[2] with data bit 3
move_pin [$next_gate findITerm A1] $write_or_reset
move_pin [$next_gate findITerm A2] [nearest_net [buffered_copies $running] [center $next_gate] "out of reset"]
move_pin [$next_gate findITerm A3] $data3
move_pin [$next_gate findITerm B1] $freeze
move_pin [$next_gate findITerm B2] $hold_ctrl
move_pin [$next_gate findITerm Y] $freeze_next
move_pin [$flop findITerm D] $freeze_next
move_pin [$flop findITerm CLK] [pin_net $neighbour CLK]
move_pin [$flop findITerm SE] $scan_enable
move_pin [$flop findITerm SI] [pin_net $following SI]
move_pin [$following findITerm SI] $freeze_n
move_pin [$flop findITerm QN] $freeze_n
move_pin [$inverter findITerm A] $freeze_n
move_pin [$inverter findITerm Y] $freeze

# counting, enabled out of reset and while not frozen, one gate a cluster, through a buffer at
# the register and a repeater among the gates
move_pin [$driver findITerm A] $freeze_n
move_pin [$driver findITerm Y] $freeze_n_south
move_pin [$repeater findITerm A] $freeze_n_south
move_pin [$repeater findITerm Y] $freeze_n_band
set index 0
foreach cluster $clusters gate $count_gates {
  set reset [nearest_net [buffered_copies $running] [center $gate] "the reset of count_enable_$index"]
  set enable [new_net count_enable_$index]
  move_pin [$gate findITerm A] $reset
  move_pin [$gate findITerm B] $freeze_n_band
  move_pin [$gate findITerm Y] $enable
  foreach term $cluster {
    move_pin $term $enable
  }
  puts [format "freeze: count_enable_%d from %s, %d event registers" $index [$reset getName] [llength $cluster]]
  incr index
}

# answer bit 3: the freeze bit where CTRL is selected
move_pin [$answer_gate findITerm A1] $select
move_pin [$answer_gate findITerm A2] $freeze
move_pin [$answer_gate findITerm B] $read_bit3
move_pin [$answer_gate findITerm Y] $answer_value
move_pin [$answer3_gate findITerm A2] $answer_value
move_pin [$answer3_gate findITerm A3] $answer_value

foreach name [dict keys $used] {
  [$block findInst $name] setDoNotTouch 1
}
foreach net [dict keys $kept] {
  $net setDoNotTouch 1
}
foreach net [dict keys $touched] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    puts "freeze: [$net getName] is left without pins"
  }
}
puts [format "freeze: %d spares used, %d nets touched, %d of them dont_touch" [dict size $used] [dict size $touched] [dict size $kept]]

# record
set record [open $record_path w]
puts $record "kind\tname\tdetail"
foreach name [dict keys $used] {
  lassign [dict get $used $name] role distance
  set inst [$block findInst $name]
  set nets [lmap term [$inst getITerms] {
    expr {[$term getNet] eq "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND} ? [continue] : "[[$term getMTerm] getName]=[[$term getNet] getName]"}
  }]
  puts $record [format "spare\t%s\t%s %s %s %.1f %s" $name $role [master_of $inst] [lindex [dict get $spares $name] 1] $distance [join $nets ,]]
}
foreach net [dict keys $touched] {
  puts $record [format "net\t%s\t%s" [$net getName] [expr {[dict exists $kept $net] ? "dont_touch" : "-"}]]
}
close $record

# routing of the touched nets alone, each held to the change's layers
# A net whose pins span more than FREEZE_LONG_SPAN um may also take the upper layers, whose lower
# resistance keeps its edges within the slew limit, and so may a net that ran on them before.
set above [lmap net [dict keys $touched] {expr {[on_change_layers $net] ? [continue] : [$net getName]}}]
puts "freeze: [llength $above] touched nets ran above [lindex [split $::env(FREEZE_LAYERS) -] 1] before the change ([join $above {, }])"
source $::env(FLOW_NET_LAYER_HOOK)
set short {}
set long {}
foreach net [dict keys $touched] {
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [center [$term getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[um $span] > $::env(FREEZE_LONG_SPAN) || ![on_change_layers $net]} {
    lappend long [$net getName]
  } else {
    lappend short [$net getName]
  }
}
hold_net_layers [get_nets $short] $::env(FREEZE_LAYERS)
if {[llength $long]} {
  hold_net_layers [get_nets $long] $::env(FREEZE_LONG_LAYERS)
}
puts "freeze: [llength $short] nets on $::env(FREEZE_LAYERS), [llength $long] on $::env(FREEZE_LONG_LAYERS) ([join $long {, }])"
global_route -start_incremental
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $results/1_change_congestion.rpt
detailed_route -output_drc $results/1_change_drc.rpt -verbose 1
check_antennas -report_file $results/1_change_antenna.rpt

write_db $::env(FLOW_OUTPUT)
