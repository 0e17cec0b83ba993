# wdb_top floorplan: a 5:1 strip around one row of eight banks, memories, merge fences, pins, taps

set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(FLOW_CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
source flow/setup.tcl
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}
proc microns {value} {
  ord::dbu_to_microns $value
}
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# strip size
# The strip is as wide as the bank row with its channels and an edge margin at each end, and as
# high as the 5:1 outline then allows. What the banks leave is split between the two bands in
# proportion to the wires that run along them. Each band has a floor set by its wires. M4 and M6
# give 36.5 tracks per um of band height, so the 1,210 wires of the north band need 55 um at 60%
# use. The 640 wires of the south band pass over the memory row at the middle, which closes M1 to
# M4 over its 28 um. The M6 tracks over it hold 437 of the 1,070 tracks needed, and the rest need
# 17 um above it, so the south floor is 45 um. A bank row too short for these floors gets wider edge
# margins instead.
set bank_master [[ord::get_db] findMaster wdb_bank]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set bank_pitch [expr {ceil(($bank_width + $::env(TOP_BANK_CHANNEL)) / 0.144) * 0.144}]
set channel [expr {$bank_pitch - $bank_width}]
set north_floor $::env(TOP_NORTH_FLOOR)
set south_floor $::env(TOP_SOUTH_FLOOR)
set row_width [expr {7 * $bank_pitch + $bank_width}]
set die_height [expr {max(($row_width + 2 * $::env(TOP_EDGE)) / 5.0, $bank_height + $north_floor + $south_floor)}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
set die_width [snap [expr {5 * $die_height}] $site_width]
set band_height [expr {$die_height - $bank_height}]
set north_band [snap [expr {max($north_floor, $band_height * $::env(TOP_NORTH_SHARE))}] $row_height]
set north_band [expr {min($north_band, $band_height - $south_floor)}]
set south_band [expr {$band_height - $north_band}]

# The bank row stands on a multiple of both the row height and the pitch of the banks' reserved
# layer, so that the tracks that the banks keep open lie on the top's tracks, where the chip's
# wires run.
source flow/reserved.tcl
set bank_layer [[ord::get_db_tech] findLayer [dict get $rules_reserved_tracks partition layer]]
set bank_grid [expr {round($row_height * $dbu)}]
set bank_pitch_dbu [$bank_layer getPitch]
set bank_grid [expr {$bank_grid * $bank_pitch_dbu / [gcd $bank_grid $bank_pitch_dbu]}]
set south_band [expr {round(round($south_band * $dbu / $bank_grid) * $bank_grid) / double($dbu)}]
set north_band [expr {$band_height - $south_band}]
if {$south_band < $south_floor || $north_band < $north_floor} {
  error [format "floorplan: bands %.3f and %.3f um on the %.3f um bank grid fall below their floors" \
    $north_band $south_band [expr {$bank_grid / double($dbu)}]]
}
puts [format "floorplan: strip %.3f x %.3f um, banks %.3f x %.3f um, channels %.3f um, north band %.3f um, south band %.3f um" \
  $die_width $die_height $bank_width $bank_height $channel $north_band $south_band]

# die and rows
# The core keeps four rows and twenty sites off the die edge, room for the pins' first wires.
set core_x [expr {20 * $site_width}]
set core_y [expr {4 * $row_height}]
set core_right [expr {$die_width - $core_x}]
set core_top [expr {$die_height - $core_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_right $core_top] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# bank row
# u_bank0 stands at the west end and every bank faces north, so its write and forward pins open
# onto the north band and its drain pins onto the south band. Bank places step by 0.144 um, the
# common multiple of the M3 and M5 pitches, which keeps the banks' pins on the top's tracks.
set bank_x [expr {round(($die_width - $row_width) / 2 / 0.144) * 0.144}]
set bank_y $south_band
for {set index 0} {$index < 8} {incr index} {
  set x [expr {$bank_x + $index * $bank_pitch}]
  place_macro -macro_name u_bank$index -location [list $x $bank_y] -orientation R0 -exact
  puts [format "floorplan: u_bank%d at %.3f %.3f" $index $x $bank_y]
}

# RwD FIFO memories
# The ten register files stand side by side at the middle of the south band, on its floor. The
# drain return reaches them from both sides over the band above them, where M2 and M4 are free,
# and the link ports lie right below them. Their pins are on the west edge, so each one keeps an
# open channel on its west for the capture and output registers and the hold buffers of its inputs.
set memory_names [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  $inst getName
}]]
set memories [lmap name $memory_names {$block findInst $name}]
set memory_master [[lindex $memories 0] getMaster]
set memory_width [microns [$memory_master getWidth]]
set memory_height [microns [$memory_master getHeight]]
set memory_channel $::env(TOP_MEMORY_CHANNEL)
set memory_pitch [snap [expr {$memory_width + $memory_channel}] 0.216]
set memory_x [snap [expr {($die_width - [llength $memories] * $memory_pitch) / 2 + $memory_channel}] 0.216]
# The row's origin is a multiple of 2.16 um, where rows and M4 tracks meet, so the pins lie on tracks.
set memory_y 2.16
foreach inst $memories {
  place_macro -macro_name [$inst getName] -location [list $memory_x $memory_y] -orientation R0
  puts [format "floorplan: %s at %.3f %.3f" [$inst getName] $memory_x $memory_y]
  set memory_x [expr {$memory_x + $memory_pitch}]
}

# The global placement keeps unrelated logic out of the pin channels. The blockages are soft, so that
# the legalizer may still put the memories' own buffers and the row end taps there.
foreach inst $memories {
  set box [$inst getBBox]
  set west [microns [$box xMin]]
  create_blockage -region [list [expr {$west - $memory_channel + 1.0}] [microns [$box yMin]] \
    $west [microns [$box yMax]]] -soft
}

# merge stages
# Each merge stage ORs its bank's return into the passing bus, so it is fenced into a strip
# against that bank's north or south edge, as wide as the bank's pins on that edge.
proc pin_span {inst side} {
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set xs {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$term getBBox]
    if {($side eq "north") != ([$pin yMin] > $middle)} continue
    lappend xs [$pin xCenter]
  }
  list [microns [tcl::mathfunc::min {*}$xs]] [microns [tcl::mathfunc::max {*}$xs]]
}

for {set index 0} {$index < 8} {incr index} {
  set bank [$block findInst u_bank$index]
  set bottom [microns [[$bank getBBox] yMin]]
  set top [microns [[$bank getBBox] yMax]]
  foreach side {north south} {
    set merge_depth $::env(TOP_MERGE_DEPTH_[string toupper $side])
    lassign [pin_span $bank $side] low high
    if {$side eq "north"} {
      set fence [list [expr {$low - 1}] $top [expr {$high + 1}] [expr {$top + $merge_depth}]]
    } else {
      set fence [list [expr {$low - 1}] [expr {$bottom - $merge_depth}] [expr {$high + 1}] $bottom]
    }
    set region [odb::dbRegion_create $block merge_${side}_$index]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lmap value $fence {ord::microns_to_dbu $value}]
    set group [odb::dbGroup_create $region merge_${side}_$index]
    set members 0
    foreach inst [$block getInsts] {
      if {![string match "u_merge_${side}${index}/*" [$inst getName]]} continue
      $group addInst $inst
      incr members
    }
    if {!$members} {
      error "no cells of u_merge_${side}$index"
    }
    puts "floorplan: u_merge_${side}$index, $members cells, fenced in $fence"
  }
}

# reserved tracks
# Every fourth M7 track over the top, and over each bank the M6 tracks that the bank keeps open, are
# kept for the chip's own routes. The banks' tracks must lie on the top's own.
foreach region [reserved_regions $block $role] {
  if {![reserved_on_grid $block $region]} {
    error "floorplan: the reserved [dict get $region layer] tracks over [dict get $region name] miss the top's tracks"
  }
  set reserved_layer [[ord::get_db_tech] findLayer [dict get $region layer]]
  set half [expr {[$reserved_layer getWidth] / 2}]
  lassign [dict get $region box] x0 y0 x1 y1
  foreach centre [reserved_centres $region] {
    if {[dict get $region vertical]} {
      odb::dbObstruction_create $block $reserved_layer [expr {$centre - $half}] $y0 [expr {$centre + $half}] $y1
    } else {
      odb::dbObstruction_create $block $reserved_layer $x0 [expr {$centre - $half}] $x1 [expr {$centre + $half}]
    }
  }
  puts "floorplan: [llength [reserved_centres $region]] reserved [dict get $region layer] tracks over [dict get $region name]"
}

# pins
source flow/top/pins.tcl

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

write_db $::env(FLOW_OUTPUT)
