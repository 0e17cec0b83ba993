# wdb_bank floorplan: frozen outline, SRAM row, pins by bus, keep-outs, taps

set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(FLOW_CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
source flow/setup.tcl
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# SRAMs by master, ordered west to east: data SRAMs 0-3, the parity SRAM, data SRAMs 4-7.
# The parity SRAM reads and writes bits of every byte, so it sits in the middle of the row.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
set parity [lsearch -all -inline -glob $srams $::env(FLOW_PARITY_SRAM)]
if {[llength $srams] != 9 || [llength $parity] != 1} {
  error "expected nine SRAMs, one of them the parity SRAM: $srams"
}
set data [lsearch -all -inline -exact -not $srams $parity]
set sram_order [concat [lrange $data 0 3] $parity [lrange $data 4 7]]
set sram_master [[$block findInst $parity] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# Cell area as it will be placed, with every flop already counted as its scan twin.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set sram_area [expr {9 * $sram_width * $sram_height}]

# Die width is set by the SRAM row, each SRAM with its pin channel on its west side and each
# column a whole number of sites. Height follows from the target utilization of cells and
# macros over the core.
set channel 4.4
set utilization 0.60
set column [expr {ceil(($sram_width + $channel) / $site_width) * $site_width}]
set die_sites [expr {int(round(9 * $column / $site_width))}]
set die_width [expr {$die_sites * $site_width}]
set core_area [expr {($cell_area + $sram_area) / $utilization}]
set core_rows [expr {int(ceil($core_area / $die_width / $row_height))}]

# Two rows of margin north and south hold the pins clear of the grid's M5 straps.
set margin [expr {2 * $row_height}]
set die_height [expr {$core_rows * $row_height + 2 * $margin}]

# The outline stays at the one frozen with the RTL, which the top's floorplan and the area
# goal follow; the height from utilization is only reported against it.
if {[info exists ::env(BANK_DIE_HEIGHT)]} {
  puts [format "floorplan: %.2f um from %.0f%% utilization, frozen outline %.2f um" \
    $die_height [expr {100 * $utilization}] $::env(BANK_DIE_HEIGHT)]
  set die_height $::env(BANK_DIE_HEIGHT)
}
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, die %.2f x %.2f um" \
  $cell_area $sram_area $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $margin $die_width [expr {$die_height - $margin}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# SRAM row
# The row's origin stays on 2.16 um, where rows (0.27) and M4 tracks (0.048) meet, so the
# macro's M4 pins sit on tracks. North holds the input registers, the CAM and the entry state,
# which take more room than the read path, drain and forward registers south (1.6 times the
# cell area on the first placement), so the row sits below the middle.
set south_share 0.40
set row_step 2.16
set sram_y [expr {round($south_share * ($die_height - $sram_height) / $row_step) * $row_step}]
set first_x [expr {ceil($channel / $site_width) * $site_width}]
set index 0
foreach name $sram_order {
  set inst [$block findInst $name]
  set x [expr {$first_x + $index * $column}]

  # Orientation puts the signal pins on the west side, facing their channel.
  set pin_x {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    lappend pin_x [[$mterm getBBox] xMin]
  }
  set west [expr {[tcl::mathfunc::max {*}$pin_x] < [$sram_master getWidth] / 2}]
  set orient [expr {$west ? "R0" : "MY"}]
  place_macro -macro_name $name -location [list $x $sram_y] -orientation $orient
  puts [format "floorplan: SRAM %d %s at %.3f %.3f %s" $index $name $x $sram_y $orient]
  incr index
}

# keep-outs
# The SRAM band keeps no rows: its channels carry the data and mask nets to the west pin edges,
# and a halo of two rows north and south leaves the channel mouths to the router.
set halo 0.54
set band_low [expr {round(($sram_y - $halo) * $dbu)}]
set band_high [expr {round(($sram_y + $sram_height + $halo) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $band_low && [$box yMin] < $band_high} {
    odb::dbRow_destroy $row
  }
}

# Every eighth M6 track over the bank is kept for the chip's own routes.
set reserved [dict get $rules_reserved_tracks $role]
set reserved_layer [[ord::get_db_tech] findLayer [dict get $reserved layer]]
set reserved_width [$reserved_layer getWidth]
set track_pitch [expr {round([dict get $reserved pitch] * $dbu)}]
set track_offset [expr {round([dict get $reserved offset] * $dbu)}]
set track_every [dict get $reserved every]
set die_top [expr {round($die_height * $dbu)}]
set die_right [expr {round($die_width * $dbu)}]
for {set y $track_offset} {$y < $die_top} {incr y [expr {$track_every * $track_pitch}]} {
  odb::dbObstruction_create $block $reserved_layer 0 [expr {$y - $reserved_width / 2}] \
    $die_right [expr {$y + $reserved_width / 2}]
}

# pins
source flow/bank/pins.tcl

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $::env(FLOW_OUTPUT)
