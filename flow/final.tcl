# Final layout: checks, then database, DEF and netlist

read_db $::env(FLOW_INPUT)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set output $::env(FLOW_OUTPUT)

# checks of the routed layout
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $results/final_antenna.rpt

# spares as placed
# Every spare must stand where the spare stage put it, with its master, its ties and its
# outputs open, after every repair and ECO. The record is the spare stage's.
set record [open $results/2_spares.tsv]
gets $record
set block [ord::get_db_block]
set changed {}
set listed 0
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
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[[$term getMTerm] getSigType] in {POWER GROUND} || $net eq "NULL"} continue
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
}
close $record
set present [llength [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? 1 : [continue]}}]]
if {$present != $listed} {
  lappend changed "$present spares present, $listed placed"
}
if {[llength $changed]} {
  error "spares changed: [join [lrange $changed 0 9] {, }]"
}
puts "final: $listed spares as placed, none moved, resized or connected"

write_db $output
write_def [file rootname $output].def
write_verilog [file rootname $output].v
