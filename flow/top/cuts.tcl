# Routing demand across the band cuts between neighbouring banks, from the global route guides

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc microns {value} {
  ord::dbu_to_microns $value
}

# cuts and bands
# A cut is the vertical line through the middle of the channel between two banks. The north band
# runs from the top of the bank row to the die top, the south band from the die bottom to the row.
set banks [lmap index {0 1 2 3 4 5 6 7} {$block findInst u_bank$index}]
set row_bottom [[[lindex $banks 0] getBBox] yMin]
set row_top [[[lindex $banks 0] getBBox] yMax]
set die [$block getDieArea]
set bands [list north [list $row_top [$die yMax]] south [list [$die yMin] $row_bottom]]
set cuts {}
for {set index 0} {$index < 7} {incr index} {
  set east [[[lindex $banks $index] getBBox] xMax]
  set west [[[lindex $banks [expr {$index + 1}]] getBBox] xMin]
  lappend cuts [expr {($east + $west) / 2}]
}

# demand
# A guide on a layer that spans a cut holds one track there in each gcell row it covers, so the
# guides of a layer across a cut, over the band, count the tracks that the band needs at that cut.
set grid_y [[$block getGCellGrid] getGridY]
set gcell [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set layers {M2 M4 M6}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $layers} continue
    set box [$guide getBox]
    foreach cut $cuts {
      if {[$box xMin] > $cut || [$box xMax] < $cut} continue
      dict for {band span} $bands {
        lassign $span low high
        if {[$box yMin] >= $high || [$box yMax] <= $low} continue
        set rows [expr {max(1, round(([$box yMax] - [$box yMin]) / double($gcell)))}]
        dict incr demand "$cut $band $layer" $rows
      }
    }
  }
}

# overflow
# The router's congestion report marks each gcell whose horizontal demand passed its capacity.
set overflow {}
set markers [open $::env(CONGESTION_REPORT)]
set kind ""
while {[gets $markers line] >= 0} {
  regexp {violation type: (\S+)} $line -> kind
  if {$kind ne "Horizontal"} continue
  if {![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1 x2 y2]} continue
  foreach cut $cuts {
    if {$x1 > [microns $cut] || $x2 < [microns $cut]} continue
    dict for {band span} $bands {
      lassign $span low high
      if {$y2 <= [microns $low] || $y1 >= [microns $high]} continue
      dict incr overflow "$cut $band"
    }
  }
}
close $markers

# supply
# Tracks of the layer across the band, less those that power straps and macro obstructions cover.
# The demand counts one track per gcell row, so the supply is the band's height over the pitch.
proc closed_layers {master} {
  lsort -unique [lmap box [$master getObstructions] {
    expr {[$box getTechLayer] eq "NULL" ? [continue] : [[$box getTechLayer] getName]}
  }]
}
set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
set report [open $::env(CUT_REPORT) w]
puts $report [format "%-9s %-6s %-5s %8s %8s %7s" cut band layer tracks demand use]
set lines {}
foreach cut $cuts {
  dict for {band span} $bands {
    lassign $span low high
    foreach layer $layers {
      set tech_layer [$tech findLayer $layer]
      set pitch [$tech_layer getPitch]
      set covered 0
      foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
          foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
            if {[$wire xMin] > $cut || [$wire xMax] < $cut} continue
            if {[$wire yMin] >= $high || [$wire yMax] <= $low} continue
            incr covered [expr {[$wire yMax] - [$wire yMin] + [$tech_layer getSpacing]}]
          }
        }
      }
      foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] > $cut || [$box xMax] < $cut} continue
        if {$layer ni [closed_layers [$inst getMaster]]} continue
        incr covered [expr {max(0, min([$box yMax], $high) - max([$box yMin], $low))}]
      }
      set tracks [expr {($high - $low - $covered) / $pitch}]
      set used 0
      if {[dict exists $demand "$cut $band $layer"]} {
        set used [dict get $demand "$cut $band $layer"]
      }
      puts $report [format "%-9.2f %-6s %-5s %8d %8d %6.1f%%" [microns $cut] $band $layer $tracks $used \
        [expr {100.0 * $used / $tracks}]]
    }
    set cells 0
    if {[dict exists $overflow "$cut $band"]} {
      set cells [dict get $overflow "$cut $band"]
    }
    lappend lines [format "%-9.2f %-6s %d" [microns $cut] $band $cells]
  }
}
puts $report "\ngcells over horizontal capacity on the cut"
puts $report [format "%-9s %-6s %s" cut band gcells]
puts $report [join $lines \n]
close $report
