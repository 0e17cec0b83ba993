# Final layout of the changed top: checks, spares against their record, then database, DEF and netlist

read_db $::env(FLOW_INPUT)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set output $::env(FLOW_OUTPUT)
set block [ord::get_db_block]

# checks of the routed layout
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $results/final_antenna.rpt

# spares as placed
# The change may use exactly the spares that its record lists, each with the nets listed there.
# Every other spare must stand where the spare stage put it, with its master, its ties and its
# outputs open.
set change {}
set file [open $::env(FREEZE_RECORD)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] kind name detail
  if {$kind eq "spare"} {
    dict set change $name [lindex $detail end]
  }
}
close $file

set record [open $::env(FREEZE_SPARES)]
gets $record
set changed {}
set listed 0
set used 0
while {[gets $record line] >= 0} {
  lassign [split $line \t] name master group x y orient
  incr listed
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend changed "$name removed"
    continue
  }
  lassign [$inst getLocation] at_x at_y
  if {[[$inst getMaster] getName] ne $master} {
    lappend changed "$name resized to [[$inst getMaster] getName]"
  }
  if {abs([ord::dbu_to_microns $at_x] - $x) > 0.0005 || abs([ord::dbu_to_microns $at_y] - $y) > 0.0005 ||
      [$inst getOrient] ne $orient} {
    lappend changed "$name moved"
  }
  if {![$inst isDoNotTouch]} {
    lappend changed "$name is no longer dont_touch"
  }
  set pins {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[[$term getMTerm] getSigType] in {POWER GROUND} || $net eq "NULL"} continue
    lappend pins "[[$term getMTerm] getName]=[$net getName]"
    if {[dict exists $change $name]} continue
    foreach other [$net getITerms] {
      if {![string match spare_${group}_* [[$other getInst] getName]]} {
        lappend changed "$name/[[$term getMTerm] getName] connected to [$net getName]"
        break
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend changed "$name/[[$term getMTerm] getName] connected to a port"
    }
  }
  if {[dict exists $change $name]} {
    incr used
    if {[lsort $pins] ne [lsort [split [dict get $change $name] ,]]} {
      lappend changed "$name connected as [join [lsort $pins] ,], not as its change record lists"
    }
    dict unset change $name
  }
}
close $record
if {[dict size $change]} {
  lappend changed "[join [dict keys $change] {, }] listed in the change but not spares"
}
set present [llength [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? 1 : [continue]}}]]
if {$present != $listed} {
  lappend changed "$present spares present, $listed placed"
}
if {[llength $changed]} {
  error "spares changed: [join [lrange $changed 0 9] {, }]"
}
puts "final: $listed spares as placed, $used used as the change lists, none other moved, resized or connected"

write_db $output
write_def [file rootname $output].def
write_verilog [file rootname $output].v
