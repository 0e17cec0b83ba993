# Spare cells of a routed level, a line each, from the final database

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

set output [open $::env(FLOW_OUTPUT) w]
puts $output "instance,cell,group,x_um,y_um,orient,inputs_tied_to"
set count 0
set groups {}
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set group [lindex [split $name _] 1]
  dict incr groups $group
  lassign [$inst getLocation] x y
  set ties [lsort -unique [lmap term [$inst getITerms] {
    expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? [[$term getNet] getName] : [continue]}
  }]]
  puts $output [format "%s,%s,%s,%.3f,%.3f,%s,%s" $name [[$inst getMaster] getName] $group \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient] [join $ties " "]]
  incr count
}
close $output
if {!$count} {
  error "handoff: no spare cells in $::env(FLOW_INPUT)"
}
puts "handoff: $count spare cells in [dict size $groups] groups"
