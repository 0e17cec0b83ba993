# wdb_top: repeater trunks for the buses that the top broadcasts to every bank, and for long links
#
# Left to electrical repair, a broadcast bit got a buffer tree that wandered through the channels and
# the south band, about 800 um of wire and twenty small repeaters on its way to the far bank, which
# took 715 ps at the slow corner. Here each such net gets a straight trunk instead: from its driver
# along the band to the west and to the east, one strong repeater every TOP_TRUNK_SPAN um, each
# driving the bank pins under its own stretch and the next repeater. The repeaters stand in the band
# beyond the merge fences, on a lane of their own for each net, and their nets are kept from later
# buffering, so that repair only sizes them. A repeater's output net is named apart from the
# repeater itself, since a SPEF reader can take a node of a net for a pin of a cell of the same name.

set trunk_span [expr {$::env(TOP_TRUNK_SPAN) * $dbu}]
set trunk_master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]

# bands beyond the fences
set core [$block getCoreArea]
set fence_north [$core yMin]
set fence_south [$core yMax]
foreach region [$block getRegions] {
  if {![regexp {^merge_(north|south)_[0-9]+$} [$region getName] -> side]} continue
  set box [lindex [$region getBoundaries] 0]
  if {$side eq "north"} {
    set fence_north [expr {max($fence_north, [$box yMax])}]
  } else {
    set fence_south [expr {min($fence_south, [$box yMin])}]
  }
}
set margin [expr {round(0.54 * $dbu)}]
set lanes [dict create \
  north [list [expr {$fence_north + $margin}] [expr {[$core yMax] - $margin - [$trunk_master getHeight]}]] \
  south [list [expr {[$core yMin] + $margin}] [expr {$fence_south - $margin - [$trunk_master getHeight]}]]]

# Clock nets are the tree's: any net with a clock pin on it is left alone.
proc clock_net {net} {
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [regexp {^(clk|lclk|wclk|rclk|CLK|GCLK)$} [$mterm getName]]} {
      return 1
    }
  }
  return 0
}

# broadcast nets
# A net is a trunk candidate when its driver is a cell of the top and at least four bank pins hang on
# it. Scan enable and reset have trees of their own.
set bank_middle {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wdb_bank"} {
    set box [$inst getBBox]
    set bank_middle [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
}
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  if {[regexp {(scan_en|rst_n)} [$net getName]] || [clock_net $net]} continue
  set driver ""
  set bank_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] getName] eq "wdb_bank"} {
      lappend bank_pins $iterm
    }
  }
  if {$driver eq "" || [llength $bank_pins] < 4 || [[[$driver getInst] getMaster] isBlock]} continue
  lappend trunk_nets [list $net $driver $bank_pins]
}

# trunks
# Lanes are dealt out in net order over the band's rows, which spreads each column of repeaters.
set rows_north [expr {([lindex [dict get $lanes north] 1] - [lindex [dict get $lanes north] 0]) / $row_height}]
set rows_south [expr {([lindex [dict get $lanes south] 1] - [lindex [dict get $lanes south] 0]) / $row_height}]
set lane_index {north 0 south 0}
set trunk_buffers 0
set kept_nets {}
foreach candidate $trunk_nets {
  lassign $candidate net driver bank_pins
  set driver_box [[$driver getInst] getBBox]
  set driver_x [$driver_box xCenter]
  set pin_y [[[lindex $bank_pins 0] getBBox] yCenter]
  set side [expr {$pin_y > $bank_middle ? "north" : "south"}]
  set rows [expr {$side eq "north" ? $rows_north : $rows_south}]
  set index [dict get $lane_index $side]
  dict incr lane_index $side
  set lane_y [expr {[lindex [dict get $lanes $side] 0] + (($index * 37) % int($rows)) * $row_height}]

  foreach direction {-1 1} {
    set pins {}
    foreach iterm $bank_pins {
      set offset [expr {([[$iterm getBBox] xCenter] - $driver_x) * $direction}]
      if {$offset < 0 || ($offset == 0 && $direction < 0)} continue
      lappend pins [list $offset $iterm]
    }
    if {![llength $pins]} continue
    set pins [lsort -integer -index 0 $pins]
    set farthest [lindex $pins end 0]
    set feed $net
    for {set stretch 0} {$stretch * $trunk_span <= $farthest} {incr stretch} {
      set name [format "trunk_%s_%s%d" [$net getName] [expr {$direction < 0 ? "w" : "e"}] $stretch]
      regsub -all {[^A-Za-z0-9_]} $name _ name
      set buffer [odb::dbInst_create $block $trunk_master $name]
      set x [expr {$driver_x + $direction * $stretch * $trunk_span - [$trunk_master getWidth] / 2}]
      $buffer setLocation [expr {max([$core xMin], min([$core xMax] - [$trunk_master getWidth], $x))}] $lane_y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $feed
      set stretch_net [odb::dbNet_create $block ${name}_out]
      [$buffer findITerm Y] connect $stretch_net
      foreach pin $pins {
        lassign $pin offset iterm
        if {$offset >= $stretch * $trunk_span && $offset < ($stretch + 1) * $trunk_span} {
          $iterm disconnect
          $iterm connect $stretch_net
        }
      }
      lappend kept_nets $stretch_net
      set feed $stretch_net
      incr trunk_buffers
    }
  }
}
puts "bus_trunks: [llength $trunk_nets] broadcast nets, $trunk_buffers repeaters every $::env(TOP_TRUNK_SPAN) um"

# long links
# A net with one load more than TOP_LINK_MIN um away, such as a link of the merge chains from one
# stage to the next, gets repeaters on the straight line from driver to load, evenly spaced and no
# more than TOP_LINK_SPAN um apart, the first right at the driver. Electrical repair strung two or
# three small buffers along each 125 um link, which with the gates took 175 ps a stage. A repeater
# joins the fence of the cell that it stands beside, or the legalizer would push it out.
set link_min [expr {$::env(TOP_LINK_MIN) * $dbu}]
set link_span [expr {$::env(TOP_LINK_SPAN) * $dbu}]
set links 0
set link_buffers 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  if {[regexp {(scan_en|rst_n)} [$net getName]] || [llength [$net getBTerms]] || [clock_net $net]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] != 1 || [[[$driver getInst] getMaster] isBlock]} continue
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] in {SI SE}} continue
  set from [[$driver getInst] getBBox]
  set to [$load getBBox]
  set dx [expr {[$to xCenter] - [$from xCenter]}]
  set dy [expr {[$to yCenter] - [$from yCenter]}]
  set length [expr {abs($dx) + abs($dy)}]
  if {$length <= $link_min} continue
  set count [expr {int(ceil(double($length) / $link_span))}]
  set feed $net
  set group [[$driver getInst] getGroup]
  for {set step 0} {$step < $count} {incr step} {
    set name [format "link_%s_%d" [$net getName] $step]
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block $trunk_master $name]
    set x [expr {[$from xCenter] + $dx * $step / $count - [$trunk_master getWidth] / 2}]
    set y [expr {[$from yCenter] + $dy * $step / $count}]
    $buffer setLocation [expr {max([$core xMin], min([$core xMax] - [$trunk_master getWidth], $x))}] \
      [expr {max([$core yMin], min([$core yMax] - [$trunk_master getHeight], $y))}]
    $buffer setPlacementStatus PLACED
    if {$step == 0 && $group ne "NULL"} {
      $group addInst $buffer
    }
    [$buffer findITerm A] connect $feed
    set link_net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $link_net
    lappend kept_nets $link_net
    set feed $link_net
    incr link_buffers
  }
  $load disconnect
  $load connect $feed
  incr links
}
puts "bus_trunks: $links long links, $link_buffers repeaters"

foreach net $kept_nets {
  $net setDoNotTouch 1
}
