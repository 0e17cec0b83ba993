# Spare cells of a routed level, a line each, from the final database

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

set output [open $::env(FLOW_OUTPUT) w]
puts $output "instance,cell,group,x_um,y_um,orient,state,input_nets,output_nets"
set count 0
set groups {}
set states {unused 0 used 0}
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set group [lindex [split $name _] 1]
  dict incr groups $group
  lassign [$inst getLocation] x y
  set inputs [lsort -unique [lmap term [$inst getITerms] {
    expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? [[$term getNet] getName] : [continue]}
  }]]
  set outputs [lsort -unique [lmap term [$inst getITerms] {
    expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? [[$term getNet] getName] : [continue]}
  }]]

  # used: a pin shares its net with a cell that is not a spare of its group
  set state unused
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {![string match spare_${group}_* [[$other getInst] getName]]} {
        set state used
      }
    }
  }
  dict incr states $state
  puts $output [format "%s,%s,%s,%.3f,%.3f,%s,%s,%s,%s" $name [[$inst getMaster] getName] $group \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient] $state [join $inputs " "] [join $outputs " "]]
  incr count
}
close $output
if {!$count} {
  error "handoff: no spare cells in $::env(FLOW_INPUT)"
}
puts "handoff: $count spare cells in [dict size $groups] groups, [dict get $states used] used"
