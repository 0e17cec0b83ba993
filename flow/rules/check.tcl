# Finds every exception to the manufacturability rules in a placed or routed layout

set platform $::env(FLOW_PLATFORM)
set input $::env(FLOW_INPUT)
if {[file extension $input] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $input
} else {
  read_db $input
}
source $::env(FLOW_RULES)
set role $::env(FLOW_ROLE)
set clock_ports [expr {[info exists ::env(FLOW_CLOCK_PORTS)] ? $::env(FLOW_CLOCK_PORTS) : "clk"}]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set exceptions {}
set notes {}

# Wires of a net's routing, without its vias
proc routed_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} continue
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# clock layers
# A clock net that reaches no clock pin of a register, latch, clock gate or macro lies between
# the root and the last buffer stage's inputs, and must route on the clock layers. Wiring on
# other layers is allowed only as pin access, within 2 um of one of the net's own pins.
lassign [split [dict get $rules_clock_layers $role] -] clock_low clock_high
set low [[$tech findLayer $clock_low] getRoutingLevel]
set high [[$tech findLayer $clock_high] getRoutingLevel]
set reach [expr {round(2.0 * $dbu)}]
set pending {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend pending [$bterm getNet]
  }
}
set seen {}
set inner_nets 0
set routed_inner 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set outputs [lmap term [[$iterm getInst] getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    if {[$master isBlock] || [$master isSequential] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set leaf 1
    }
    if {[llength $outputs] == 1 && ([$master isSequential] == 0 || [string match ICG* [$master getName]])} {
      set next [[lindex $outputs 0] getNet]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
  }
  if {$leaf} continue
  incr inner_nets
  set shapes [routed_shapes $net]
  if {![llength $shapes]} continue
  incr routed_inner
  set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level >= $low && $level <= $high} continue
    set near 0
    foreach box $pins {
      if {$x0 >= [$box xMin] - $reach && $x1 <= [$box xMax] + $reach &&
          $y0 >= [$box yMin] - $reach && $y1 <= [$box yMax] + $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend exceptions "clock_layer [$net getName] $layer ($x0 $y0) ($x1 $y1)"
    }
  }
}
lappend notes "clock layers $clock_low-$clock_high: $inner_nets clock nets above the last buffer stage, $routed_inner of them routed"

# padding
# A padded cell keeps at least one free site to each side; fill and decap cells do not count.
set padded [lsort $rules_padded_masters]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set padded_count 0
dict for {y members} $rows {
  set members [lsort -integer -index 0 $members]
  set count [llength $members]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $members $index] x0 x1 inst
    if {[lsearch -sorted $padded [[$inst getMaster] getName]] < 0} continue
    incr padded_count
    if {$index > 0 && $x0 - [lindex $members $index-1 1] < $site_width} {
      lappend exceptions "padding [$inst getName] west [[lindex $members $index-1 2] getName]"
    }
    if {$index < $count - 1 && [lindex $members $index+1 0] - $x1 < $site_width} {
      lappend exceptions "padding [$inst getName] east [[lindex $members $index+1 2] getName]"
    }
  }
}
lappend notes "padding: $padded_count padded cells placed"

# reserved tracks
# No wire, via or supply strap of the block may touch a reserved track's centre line. The top
# keeps its own tracks over the die and each partition's tracks over that partition, in the
# partition's frame. A region is judged on the shapes that overlap its box only.
source flow/reserved.tcl
set regions [reserved_regions $block $role]
foreach layer [lsort -unique [lmap region $regions {dict get $region layer}]] {
  set shapes [reserved_net_shapes $block $layer]
  foreach region $regions {
    if {[dict get $region layer] ne $layer} continue
    set name [dict get $region name]
    set vertical [dict get $region vertical]
    set offset [dict get $region offset]
    set step [dict get $region step]
    lassign [dict get $region box] box_x0 box_y0 box_x1 box_y1
    lassign [expr {$vertical ? [list $box_x0 $box_x1] : [list $box_y0 $box_y1]}] box_low box_high
    if {![reserved_on_grid $block $region]} {
      lappend exceptions "reserved_grid $layer ([expr {$vertical ? "x" : "y"}] $offset + $step k) over $name"
    }
    set checked 0
    foreach shape $shapes {
      lassign $shape net x0 y0 x1 y1
      if {$x1 <= $box_x0 || $x0 >= $box_x1 || $y1 <= $box_y0 || $y0 >= $box_y1} continue
      incr checked
      set low [expr {max($box_low, $vertical ? $x0 : $y0)}]
      set high [expr {min($box_high, $vertical ? $x1 : $y1)}]
      if {$offset + int(ceil(($low - $offset) / double($step))) * $step <= $high} {
        lappend exceptions "reserved_track $net $layer ($x0 $y0) ($x1 $y1) over $name"
      }
    }
    lappend notes "reserved tracks over $name: every [expr {$step / [dict get $region pitch]}] $layer track, $checked $layer shapes checked"
  }
}

# report
set report [open $::env(CHECK_REPORT) w]
foreach note $notes {
  puts $report "note: $note"
}
foreach item $exceptions {
  puts $report "exception: $item"
}
puts $report "exceptions: [llength $exceptions]"
close $report
foreach note $notes {
  puts "rules: $note"
}
puts "rules: [llength $exceptions] exceptions"
if {[llength $exceptions]} {
  error "[llength $exceptions] exceptions to the manufacturability rules, first: [lindex $exceptions 0]"
}
