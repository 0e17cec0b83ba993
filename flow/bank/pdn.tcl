# wdb_bank power grid: M1/M2 rails, M5 and M6 straps, M6 pins, M5 straps over each SRAM

read_db $::env(FLOW_INPUT)
source flow/setup.tcl

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 straps lie between the reserved M6 tracks: a strap is centred four tracks above one, and
# VDD and VSS are four groups of eight tracks apart, so both keep clear of every reserved track.
set reserved [dict get $rules_reserved_tracks $role]
set track_pitch [dict get $reserved pitch]
set group [expr {[dict get $reserved every] * $track_pitch}]
set strap_width 0.288
set strap_spacing [expr {4 * $group - $strap_width}]
set strap_pitch [expr {8 * $group}]

# Tracks count from the die's origin, and a strap's offset runs from the core's edge to its centre.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_low [expr {[[[ord::get_db_block] getCoreArea] yMin] / double($dbu)}]
set strap_centre [expr {[dict get $reserved offset] + 4 * $track_pitch}]
while {$strap_centre - $strap_width / 2 < $core_low} {
  set strap_centre [expr {$strap_centre + $group}]
}
set strap_offset [expr {$strap_centre - $core_low}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# At a 5.4 um pitch a strong clock buffer midway between two straps dropped nearly 0.5%. The taps
# cut the rows within 2 um of an SRAM, so the rows beside the band are only 2.4 um long at the west
# edge, where the SRAM clock buffers sit, and the 1.35 um offset puts a pair in their middle. Some
# other offsets fill pin channels with 24 nm straps whose V5 has no M5 enclosure (V5.M5.EN.1).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Via arrays keep their V5 cuts 48 nm apart, clear of the deck's 33 nm, since the default
# arrays broke the via spacing rule of this kit's upper layers.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.072 0.08}

# SRAM grids
# The SRAM's supply pins are M4 bars across its whole width. The drop analysis draws the SRAM's
# current from the middle of each bar, so one pair of M5 straps sits on the middle and the others
# follow at 2 um. Four pairs of 0.216 um give three V5 cuts at each M6 crossing and leave about
# 126 of the 174 M5 tracks over the SRAM, where the forward data crossed on up to 68 of them.
set sram_width [expr {[[[ord::get_db] findMaster fakeregfile_64x64] getWidth] / double($dbu)}]
set sram_strap_width 0.216
set sram_strap_spacing 0.072
set sram_strap_pitch 2.0
set sram_strap_offset [expr {$sram_width / 2 - $sram_strap_pitch - ($sram_strap_width + $sram_strap_spacing) / 2}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width -spacing $sram_strap_spacing \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6} -cut_pitch {0.072 0.08}

# The M5 straps must run on past the last M6 strap to reach the rails of the top rows, so the
# grid is left untrimmed.
pdngen -skip_trim

source flow/bar_vias.tcl
replace_bar_vias [ord::get_db_block]

write_db $::env(FLOW_OUTPUT)
