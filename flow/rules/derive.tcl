# Manufacturability settings derived from the installed kit, written as Tcl for both levels

set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(FLOW_CELL_LEFS) {
  read_lef $lef
}
set tech [ord::get_db_tech]

# Clock nets from the root to the last buffer stage's inputs: M5-M6 in a partition, M6-M7 at the top.
# The layers must exist and run both ways, so that a trunk can turn.
set clock_layers {partition {M5 M6} top {M6 M7}}
dict for {role pair} $clock_layers {
  set directions {}
  foreach name $pair {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      error "clock layer $name is no routing layer of the kit"
    }
    lappend directions [$layer getDirection]
  }
  if {[lindex $directions 0] eq [lindex $directions 1]} {
    error "clock layers $pair of the $role run one way only"
  }
}

# Cells with six or more signal pins get one site of padding on each side.
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals >= 6} {
      lappend padded [$master getName]
    }
  }
}
set padded [lsort $padded]

# Reserved tracks: every eighth M6 track over a partition, every fourth M7 track over the top.
# The pitch comes from the technology LEF, the offset from the kit's track script, and the two
# must agree.
set reserved {partition {M6 8} top {M7 4}}
set track_script [open $platform/openRoad/make_tracks.tcl]
set track_text [read $track_script]
close $track_script
set reserved_tracks {}
dict for {role setting} $reserved {
  lassign $setting name every
  set layer [$tech findLayer $name]
  set pitch [expr {[$layer getPitch] / double([$tech getDbUnitsPerMicron])}]
  set axis [expr {[$layer getDirection] eq "HORIZONTAL" ? "y" : "x"}]
  if {![regexp -line "^make_tracks $name .*-${axis}_offset (\\S+) -${axis}_pitch (\\S+)" $track_text -> offset kit_pitch]} {
    error "the kit's track script has no tracks for $name"
  }
  if {abs($kit_pitch - $pitch) > 1e-6} {
    error "$name pitch $pitch in the LEF against $kit_pitch in the track script"
  }
  dict set reserved_tracks $role [dict create layer $name axis $axis pitch $pitch offset $offset every $every]
}

# settings file
set output [open $::env(RULES_OUTPUT) w]
puts $output "# Manufacturability settings, derived from the kit in $platform"
puts $output "set rules_clock_layers [list [dict map {role pair} $clock_layers {join $pair -}]]"
puts $output "set rules_reserved_tracks [list $reserved_tracks]"
puts $output "set rules_padded_masters [list $padded]"
close $output
puts "rules: [llength $padded] padded masters, clock layers $clock_layers, reserved $reserved_tracks"
