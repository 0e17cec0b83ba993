# wdb_top: long band nets on M4-M7 with large repeaters, timing repair on the global routes

read_db $::env(FLOW_INPUT)
source flow/setup.tcl
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set results $::env(FLOW_RESULTS)

proc slvt_share {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  list $slvt $cells
}

# SLVT back to LVT
# SLVT is barred at the top, so this finds cells only where an earlier stage ran without the bar.
# Each gets its LVT twin of the same footprint.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $name]} continue
  set twin [$db findMaster [string range $name 0 end-1]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "groute_repair: $swapped SLVT cells made LVT"

# placement repeaters
# The placement's repair strings small buffers every 30 to 50 um along the band buses, each on
# whatever layer the router picks. They are taken out, and the nets are buffered again below.
set repeaters [lmap inst [$block getInsts] {
  if {![regexp {^(.*/)?(rebuffer|load_slew|max_length)[0-9]+$} [$inst getName]]} continue
  $inst getName
}]
puts "groute_repair: [llength $repeaters] placement repeaters removed"
remove_buffers {*}$repeaters

# merge stages in steps
# Each merge stage takes its bank's bit from a pin on the bank's edge and passes the bus on to the
# next stage, 125 um away. Left to the placer, a stage's gates fill the first rows of its fence,
# so the whole bus runs in a strip a few um high above the bank edge, and the router leaves that
# strip up and down at every repeater. Each gate is moved to a row of the fence that follows the
# rank of its bank pin along that edge, the same in every bank, so that a bit keeps one height
# from stage to stage. The legalizer then takes the gates to the nearest free sites.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bank [$block findInst u_bank0]
set bank_box [$bank getBBox]
set bank_middle [expr {([$bank_box yMin] + [$bank_box yMax]) / 2}]
set pin_offsets {north {} south {}}
foreach iterm [$bank getITerms] {
  if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
  set box [$iterm getBBox]
  set side [expr {[$box yCenter] > $bank_middle ? "north" : "south"}]
  dict lappend pin_offsets $side [expr {[$box xCenter] - [$bank_box xMin]}]
}
foreach side {north south} {
  dict set pin_offsets $side [lsort -integer -unique [dict get $pin_offsets $side]]
}
foreach region [$block getRegions] {
  if {![regexp {^merge_(north|south)_[0-9]+$} [$region getName] -> side]} continue
  set boundary [lindex [$region getBoundaries] 0]
  set rows [expr {([$boundary yMax] - [$boundary yMin]) / $row_height - 1}]
  set edge [expr {$side eq "north" ? [$boundary yMin] : [$boundary yMax]}]
  set moved 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set rank -1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {![[$other_inst getMaster] isBlock]} continue
          set offset [expr {[[$other getBBox] xCenter] - [[$other_inst getBBox] xMin]}]
          set rank [lsearch -exact -sorted -integer [dict get $pin_offsets $side] $offset]
          break
        }
        if {$rank >= 0} break
      }
      if {$rank < 0} continue
      set row [expr {$rank % $rows}]
      lassign [$inst getLocation] x y
      if {$side eq "north"} {
        set y [expr {$edge + $row * $row_height}]
      } else {
        set y [expr {$edge - ($row + 1) * $row_height}]
      }
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "groute_repair: [$region getName], $moved gates over $rows rows"
}
detailed_placement

# broadcast buses
source flow/top/bus_trunks.tcl

# long nets
# A net whose pins span more than TOP_LONG_NET um runs along a band or crosses the bank row. It
# keeps to M4 and M6 along the band, M5 to turn and M7 to cross a bank, never to the thin M2 and M3.
set long_limit [expr {$::env(TOP_LONG_NET) * $dbu}]
set long_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set box [$net getTermBBox]
  if {[$box dx] > $long_limit || [$box dy] > $long_limit} {
    lappend long_nets [$net getName]
  }
}
puts "groute_repair: [llength $long_nets] nets longer than $::env(TOP_LONG_NET) um on M4-M7"
source $::env(FLOW_NET_LAYER_HOOK)
hold_net_layers [get_nets $long_nets] M4-M7

# Estimates before the routes take M4 along the band and M5 across it, the layers of the long nets.
set_wire_rc -signal -layers {M4 M5}

# repeaters on the long nets
# The small buffers are barred in this stage only, so that the long nets get repeaters strong
# enough to drive TOP_REPEATER_SPAN um of upper metal each. A first setup repair on these wire
# values sizes the merge gates and the repeaters before any route exists.
set small_buffers [get_lib_cells {BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx5_*}]
set_dont_use $small_buffers
estimate_parasitics -placement
repair_design -max_wire_length $::env(TOP_REPEATER_SPAN)
repair_timing -setup -setup_margin 20
detailed_placement

# global route
set_global_routing_layer_adjustment $::env(FLOW_SIGNAL_LAYERS) 0.25
set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS)
set_routing_layers -clock [dict get $rules_clock_layers $role]
global_route -congestion_report_file $results/6_repair_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max > $results/6_repair_before_wns.txt
report_tns > $results/6_repair_before_tns.txt
report_checks -path_delay max -group_path_count 20 -format end > $results/6_repair_before_ends.txt
write_db $results/6_repair_routed.odb

# repair on the global routes
# No electrical repair here: on global routes it buffers every net over a bank for sharper edges,
# some 50,000 buffers, which no limit of the project asks for.
foreach round {1 2} {
  repair_timing -setup -setup_margin 10
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental -allow_congestion -congestion_report_file $results/6_repair_congestion.rpt
  estimate_parasitics -global_routing
  puts [format "groute_repair: round %d, worst slack %.1f ps" $round [expr {1e12 * [sta::worst_slack_cmd max]}]]
}
unset_dont_use $small_buffers
check_placement -verbose
global_connect

# reports
estimate_parasitics -global_routing
report_worst_slack -max > $results/6_repair_wns.txt
report_tns > $results/6_repair_tns.txt
report_checks -path_delay max -group_path_count 20 -format end > $results/6_repair_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $results/6_repair_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/6_repair_electrical.txt
report_design_area > $results/6_repair_area.txt
report_cell_usage > $results/6_repair_cells.txt

# SLVT cap
lassign [slvt_share $block] slvt cells
set share [expr {100.0 * $slvt / $cells}]
set counts [open $results/6_repair_slvt.txt w]
puts $counts [format "slvt %d of %d cells, %.1f%%" $slvt $cells $share]
close $counts
if {$share > 25.0} {
  error [format "groute_repair: SLVT at %.1f%% of cells, over the 25%% cap" $share]
}

write_db $::env(FLOW_OUTPUT)
