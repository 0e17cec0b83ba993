# Floorplan and scan targets of one level, checked on its database or DEF

set input $::env(FLOW_INPUT)
if {[file extension $input] eq ".def"} {
  read_lef $::env(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef
  foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $input
} else {
  read_db $input
}
source $::env(FLOW_RULES)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set role $::env(FLOW_ROLE)
set stage $::env(FLOOR_STAGE)
set sram_master $::env(FLOOR_SRAM_MASTER)
set exceptions {}
set figures {}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc exception {kind text} {
  global exceptions
  lappend exceptions "$kind $text"
}

proc figure {text} {
  global figures
  lappend figures $text
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# utilization
# Cells (taps included, fill and decap cells not) and macros over the core. Before the scan
# stage each plain flop is counted as the scan flop that will replace it, as the floorplan sized
# the core.
set cell_area 0.0
set macro_area 0.0
set srams {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] ||
      [string match FILLER* [$master getName]]} continue
  if {[regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [$master getName] -> drive]} {
    set twin [[ord::get_db] findMaster SDFH$drive]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $sram_master} {
      lappend srams $inst
    } else {
      lappend blocks $inst
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
figure [format "utilization at %s %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  $stage [expr {100 * $utilization}] $cell_area $macro_area $core_area]
if {$role eq "partition"} {
  set target $::env(FLOOR_UTILIZATION)
  set tolerance $::env(FLOOR_UTILIZATION_TOLERANCE)
  set limit $::env(FLOOR_UTILIZATION_MAX)
  if {$stage eq "floorplan" && abs($utilization - $target) > $tolerance} {
    exception utilization [format "%.1f%% at the floorplan, target %.0f%% within %.0f points" \
      [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * $tolerance}]]
  }
  if {$utilization > $limit} {
    exception utilization [format "%.1f%% at %s, above %.0f%%" [expr {100 * $utilization}] $stage [expr {100 * $limit}]]
  }
}

# keep-outs
# Around each macro the flow leaves a margin with no rows and no cells, given as west, south,
# east and north widths in um.
lassign [lmap value $::env(FLOOR_MACRO_HALO) {expr {round($value * $dbu)}}] halo_west halo_south halo_east halo_north
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
set keep_outs {}
foreach inst [concat $srams $blocks] {
  set box [$inst getBBox]
  lappend keep_outs [list [$inst getName] [list [expr {[$box xMin] - $halo_west}] [expr {[$box yMin] - $halo_south}] \
    [expr {[$box xMax] + $halo_east}] [expr {[$box yMax] + $halo_north}]]]
}
set row_hits 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach keep_out $keep_outs {
    lassign $keep_out name area
    if {[overlaps $row_box $area]} {
      exception keep_out "row [$row getName] enters the margin of $name"
      incr row_hits
    }
  }
}
set cell_hits 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach keep_out $keep_outs {
    lassign $keep_out name area
    if {[overlaps $cell_box $area]} {
      exception keep_out "cell [$inst getName] enters the margin of $name"
      incr cell_hits
    }
  }
}
figure "keep-outs: [llength $keep_outs] macros with margins $::env(FLOOR_MACRO_HALO) um, $row_hits rows and $cell_hits cells inside"

# pin sides
# Every signal port must match a pattern of its edge and lie on that edge.
set north_pins $::env(FLOOR_NORTH_PINS)
set south_pins $::env(FLOOR_SOUTH_PINS)
set sides {north 0 south 0}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[matches_any $name $north_pins]} {
    set wanted north
  } elseif {[matches_any $name $south_pins]} {
    set wanted south
  } else {
    exception pin_side "$name belongs to no edge"
    continue
  }
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    exception pin_side "$name is not placed"
    continue
  }
  if {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side elsewhere
  }
  if {$side ne $wanted} {
    exception pin_side "$name on the $side edge, wanted $wanted"
  } else {
    dict incr sides $side
  }
}
figure "pin sides: [dict get $sides north] ports on the north edge, [dict get $sides south] on the south edge"

# macro orientation
# Every signal pin of an SRAM must lie in its west half, so that the pins face their channel.
# A hardened block must have its north pins in its north half.
foreach inst $srams {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    if {[[$iterm getBBox] xMin] > $middle} {
      incr east
    }
  }
  if {$east} {
    exception orientation "[$inst getName] ([$inst getOrient]) has $east signal pins in its east half"
  }
}
set block_north_pins $::env(FLOOR_BLOCK_NORTH_PINS)
foreach inst $blocks {
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set south 0
  foreach iterm [$inst getITerms] {
    if {![matches_any [[$iterm getMTerm] getName] $block_north_pins]} continue
    if {[[$iterm getBBox] yMax] < $middle} {
      incr south
    }
  }
  if {$south} {
    exception orientation "[$inst getName] ([$inst getOrient]) has $south north pins in its south half"
  }
}
figure "orientation: [llength $srams] SRAMs and [llength $blocks] blocks checked"

# routing layers
# Signal routing, pins and clock layers stay at or below the level's top layer, and supply
# straps at or below its top supply layer.
set top_layer $::env(FLOOR_TOP_LAYER)
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_layer $::env(FLOOR_SUPPLY_TOP_LAYER)
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
foreach {setting range} [list signal $::env(FLOW_SIGNAL_LAYERS) clock [dict get $rules_clock_layers $role]] {
  set high [lindex [split $range -] end]
  if {[[$tech findLayer $high] getRoutingLevel] > $top_level} {
    exception layer "$setting layers $range reach above $top_layer"
  }
}
set shapes 0
foreach bterm [$block getBTerms] {
  set level [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      if {[[$box getTechLayer] getRoutingLevel] > $level} {
        exception layer "port [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        incr shapes
        if {[[$box getTechLayer] getRoutingLevel] > $supply_level} {
          exception layer "supply [$net getName] on [[$box getTechLayer] getName]"
          break
        }
      }
    }
    continue
  }
  foreach guide [$net getGuides] {
    incr shapes
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      exception layer "net [$net getName] guided on [[$guide getLayer] getName]"
      break
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} continue
      incr shapes
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        exception layer "net [$net getName] routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
figure "layers: signals and pins to $top_layer, supply to $supply_layer, $shapes shapes checked"

# bank row
# At the top the hardened blocks stand in one row with narrow channels, in a strip of the
# given aspect ratio.
if {$role eq "top"} {
  set channel_max [expr {round($::env(FLOOR_CHANNEL_MAX) * $dbu)}]
  set row [lsort -integer -index 0 [lmap inst $blocks {list [[$inst getBBox] xMin] $inst}]]
  set channels {}
  for {set index 1} {$index < [llength $row]} {incr index} {
    set west [lindex $row $index-1 1]
    set east [lindex $row $index 1]
    set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    lappend channels [format %.3f [microns $gap]]
    if {$gap > $channel_max} {
      exception channel [format "%.3f um between %s and %s" [microns $gap] [$west getName] [$east getName]]
    }
    if {[[$east getBBox] yMin] != [[$west getBBox] yMin]} {
      exception channel "[$east getName] stands off the row of [$west getName]"
    }
  }
  figure "channels: [llength $channels] between [llength $blocks] blocks, [join [lsort -unique $channels] {, }] um"
  set aspect [expr {[$die dx] / double([$die dy])}]
  set wanted $::env(FLOOR_ASPECT)
  figure [format "outline %.3f x %.3f um, aspect %.3f" [microns [$die dx]] [microns [$die dy]] $aspect]
  if {abs($aspect / $wanted - 1) > $::env(FLOOR_ASPECT_TOLERANCE)} {
    exception outline [format "aspect %.3f, wanted %s within %.0f%%" $aspect $wanted [expr {100 * $::env(FLOOR_ASPECT_TOLERANCE)}]]
  }
}

# scan chains
# A chain runs from scan_in[i] through buffers, the SI pins of scan flops and lockup latches (or
# through a block's own chain) to scan_out[i]. Where it passes between flops on different clock
# nets, a latch on the launching flop's clock net must stand between them. Only the floorplan and
# placed databases are checked, where a branch is still one net.
source scripts/scan_trace.tcl
# Spare flops stay off the chains (plan, section Spare cells); the spare check holds their ties.
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    lappend scan_flops $inst
  }
}
if {![llength $scan_flops] && $stage eq "floorplan"} {
  figure "scan: no scan flops yet, chains not checked"
} elseif {![llength $scan_flops]} {
  exception chain_count "no scan flops at $stage"
} else {
  set sync_first $::env(FLOOR_SYNC_FIRST)
  set on_chain {}
  set own_chains 0
  set block_chains 0
  set lengths {}
  set crossings 0
  set latches 0
  set ports [lmap term [$block getBTerms] {expr {[string match scan_in* [$term getName]] ? [$term getName] : [continue]}}]
  foreach port [lsort -dictionary $ports] {
    regexp {\[(\d+)\]} $port -> index
    set chain [trace_chain $port]
    set flops [dict get $chain flops]
    if {[dict get $chain error] ne ""} {
      exception chain "chain $index [dict get $chain error]"
    } elseif {[dict get $chain end] ne "scan_out\[$index\]"} {
      exception chain "chain $index ends at [dict get $chain end]"
    }
    set clocks {}
    foreach flop $flops {
      if {[dict exists $on_chain $flop]} {
        exception chain "[$flop getName] is on chains [dict get $on_chain $flop] and $index"
      }
      dict set on_chain $flop $index
      dict set clocks [clock_root [$flop findITerm CLK]] 1
    }
    set lockups {}
    foreach pair [dict get $chain latches] {
      lassign $pair latch launch
      dict set lockups $launch $latch
      incr latches
    }
    foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
      set branch [[$launch findITerm CLK] getNet]
      if {$branch eq [[$capture findITerm CLK] getNet]} continue
      incr crossings
      if {![dict exists $lockups $launch]} {
        exception lockup "chain $index passes from [$launch getName] to [$capture getName] without a lockup latch"
      } elseif {[[[dict get $lockups $launch] findITerm CLK] getNet] ne $branch} {
        exception lockup "[[dict get $lockups $launch] getName] is not clocked by the branch of [$launch getName]"
      }
    }
    if {[llength $flops]} {
      incr own_chains
      lappend lengths "$index:[llength $flops] on [join [dict keys $clocks] +]"
      if {[dict size $clocks] > 1} {
        exception chain_clock "chain $index mixes clocks [join [dict keys $clocks] {, }]"
      }
      if {[string match $sync_first [[lindex $flops end] getName]]} {
        exception chain "chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
      }
    } elseif {[llength [dict get $chain blocks]] == 1} {
      incr block_chains
    } else {
      exception chain "chain $index holds no flop of this level and passes [llength [dict get $chain blocks]] blocks"
    }
  }
  if {$own_chains != $::env(FLOOR_SCAN_CHAINS)} {
    exception chain_count "$own_chains chains of this level, wanted $::env(FLOOR_SCAN_CHAINS)"
  }
  set missed [expr {[llength $scan_flops] - [dict size $on_chain]}]
  if {$missed} {
    exception chain "$missed of [llength $scan_flops] scan flops on no chain"
  }
  figure "scan: [llength $scan_flops] scan flops, $own_chains chains of this level ([join $lengths {, }]), $block_chains through blocks, $spare_flops spare flops off the chains"
  figure "scan: $crossings crossings between clock nets, $latches lockup latches"
}

# report
set report [open $::env(CHECK_REPORT) w]
foreach line $figures {
  puts $report "figure: $line"
  puts "floorplan-check: $line"
}
foreach item $exceptions {
  puts $report "exception: $item"
}
puts $report "exceptions: [llength $exceptions]"
close $report
puts "floorplan-check: [llength $exceptions] exceptions"
if {[llength $exceptions]} {
  error "[llength $exceptions] exceptions to the floorplan targets, first: [lindex $exceptions 0]"
}
