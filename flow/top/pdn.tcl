# wdb_top power grid: M8 and M9 mesh from the bumps, M7 down to the banks, M5 and M6 to the bands

read_db $::env(FLOW_INPUT)
source flow/setup.tcl
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps
# A strap wider than one track would need 0.072 um to its neighbours, more than the three free
# tracks between two reserved ones leave. So each M7 strap is a single track halfway between two
# reserved ones, and VDD and VSS alternate every sixteen tracks. That still puts 56 straps of each
# net over a bank, each joined to every M6 pin that it crosses.
set reserved [dict get $rules_reserved_tracks $role]
set m7_pitch [dict get $reserved pitch]
set m7_step [expr {[dict get $reserved every] * $m7_pitch}]
set m7_width 0.032
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set m7_left [expr {[dict get $reserved offset] + $m7_step / 2 - $m7_width / 2}]
set m7_left [expr {$m7_left + ceil(($core_x - $m7_left) / $m7_step) * $m7_step}]
set m7_offset [expr {$m7_left - $core_x}]
set m7_spacing [expr {4 * $m7_step - $m7_width}]

# core grid
# Rails on M1 and M2 feed the band cells through M5 and M6 straps. The M6 pairs stand 10.8 um apart,
# which leaves 96% of the M6 tracks to the east-west buses. M7 straps run across the whole strip, banks included, and the M8 and M9
# mesh on top carries the current from the bumps, whose straps are the pins of the strip.
# M8 carries no signals, so its straps are as dense as the spacing rule allows: 0.96 um (the widest
# that keeps the 0.5 um spacing) on a 3 um pitch. The pitch divides the 6 um between the feed points
# of a bump, and the offset puts the centres of VDD at 0.25 and VSS at 1.75 um (mod 3), which is
# 0.75 um from the feed rows of the south band (19, 25 and 31 um) and of the north band. The current
# then leaves M9 within a strap's width of where it enters. A 0.96 um strap also takes twelve V7 cuts
# with 35 nm to spare at each end, which gives the ends of the M7 straps their end enclosure.
# The M9 straps keep their centres, so the feed points below do not move, and are as wide as allowed.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch [expr {8 * $m7_step}] \
  -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 0.96 -spacing 0.54 -pitch 3.0 -offset 0.67
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}
# pdngen's default V6 arrays break the cut spacing rule, and its V8 arrays the wire rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# banks
# The banks' supply pins are M6 straps, reached from the M7 straps that cross them.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells wdb_bank -halo 0
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.34 0.08}

# register files
# Their supply pins are M4 bars across the macro. M5 straps over each one join them to M6 straps of
# their own, because the band's sparse M6 straps alone dropped 3.7% at the memories. Offsets here
# are strap centres from the macro's corner.
# Sign-off draws a memory's whole current from the middle of each M4 bar, 4.18 um in. So a VSS and
# a VDD strap stand on either side of that line, 0.19 um from it, and the straps are wide (0.504 um)
# to take eight cuts on each bar. The M6 straps lie under the M8 straps of their own net (VDD at
# 0.25, VSS at 1.75 um mod 3), so that each V6 array sits below a V7 array and no M7 run is left.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo 2
add_pdn_stripe -grid memory -layer M5 -width 0.504 -spacing 0.072 -pitch 2.016 -offset 1.876
add_pdn_stripe -grid memory -layer M6 -width 0.544 -spacing 0.956 -pitch 6.0 -offset 1.09 -starts_with POWER
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
add_pdn_connect -grid memory -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# M5 stripe ends at the banks
# pdngen stops an M5 strap that runs close beside a bank two M4 tracks short of the bank's south
# edge. A wire that enters a bank pin near that corner from the track at the strap's end then runs
# beside the wide strap, closer than its 0.072 um spacing, and the router could not clear two such
# ends. Each of them steps back two more M4 tracks.
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set reach [expr {4 * $m4_pitch}]
set ends {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wdb_bank"} continue
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
        if {[$wire xMax] < [$box xMin] - $reach || [$wire xMin] > [$box xMax] + $reach} continue
        if {[$wire yMax] > [$box yMin] || [$wire yMax] < [$box yMin] - $reach} continue
        lappend ends [list $swire $wire]
      }
    }
  }
}
foreach end $ends {
  lassign $end swire wire
  set layer [$wire getTechLayer]
  lassign [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] x0 y0 x1 y1
  set cut [expr {$y1 - 2 * $m4_pitch}]
  foreach via [$swire getWires] {
    if {![$via isVia]} continue
    lassign [$via getViaXY] vx vy
    if {$vx >= $x0 && $vx <= $x1 && $vy > $cut - $m4_pitch && $vy <= $y1} {
      error "pdn: a via at ([expr {$vx / 1000.0}] [expr {$vy / 1000.0}]) stands on the M5 strap end to be cut"
    }
  }
  set type [$wire getWireShapeType]
  odb::dbSBox_destroy $wire
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $cut $type
  puts [format "pdn: M5 strap at x %.3f stops at y %.3f, not %.3f" [expr {$x0 / 1000.0}] [expr {$cut / 1000.0}] [expr {$y1 / 1000.0}]]
}

source flow/top/memory_channels.tcl
source flow/top/bank_feeds.tcl
add_bank_feeds $block

# The cells stand where the scan stage's rough placement left them, off the rows, so only the grid and
# the macros are checked here.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# bump feed points
# The chip's bumps are 16 um pads, 50 um apart on each rail, VDD and VSS columns interleaved. Every
# M9 strap of the pad's own net that runs under the pad is fed at three points along it. The points
# are written out as sign-off's power sources.
set pad 16.0
set bump_pitch 50.0
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net [ord::dbu_to_microns [$wire xCenter]]
    }
  }
}
set sources [open [file dirname $::env(FLOW_OUTPUT)]/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} first [list [expr {$bump_pitch / 2}] $bump_pitch] {
  set points {}
  for {set bump_y [expr {$bump_pitch / 2}]} {$bump_y < $die_height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
    for {set bump_x $first} {$bump_x < $die_width} {set bump_x [expr {$bump_x + $bump_pitch}]} {
      foreach x [lsort -real -unique [dict get $straps $net]] {
        if {abs($x - $bump_x) > $pad / 2} continue
        foreach offset {-6.0 0.0 6.0} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$bump_y + $offset}]]
        }
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "pdn: $net fed at [llength $points] points"
}
close $sources

write_db $::env(FLOW_OUTPUT)
