# Spare cell groups of a routed level: composition, tie nets, record, reach and share

set exceptions {}
set figures {}

proc exception {kind text} {
  global exceptions
  lappend exceptions "$kind $text"
}

proc figure {text} {
  global figures
  lappend figures $text
}

proc write_report {} {
  global exceptions figures
  set report [open $::env(CHECK_REPORT) w]
  foreach line $figures {
    puts $report "figure: $line"
    puts "spare-check: $line"
  }
  foreach item $exceptions {
    puts $report "exception: $item"
  }
  puts $report "exceptions: [llength $exceptions]"
  close $report
  puts "spare-check: [llength $exceptions] exceptions"
  if {[llength $exceptions]} {
    puts "spare-check: first exception: [lindex $exceptions 0]"
    exit 1
  }
}

# An input that can't be read ends the check at once, with its reason as the only exception.
proc unreadable {text} {
  exception read $text
  write_report
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    unreadable "setting $name not given"
  }
  return $default
}

# layout
set input [setting FLOW_INPUT]
set lefs [concat $::env(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef [setting FLOW_CELL_LEFS] \
  [expr {[info exists ::env(FLOW_MACRO_LEFS)] ? $::env(FLOW_MACRO_LEFS) : ""}]]
foreach lef $lefs {
  if {![file readable $lef] || [catch {read_lef $lef} message]} {
    unreadable "cannot read LEF $lef"
  }
}
if {![file readable $input] || [catch {read_def $input} message] || [ord::get_db_block] eq "NULL"} {
  unreadable "cannot read DEF $input"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# settings
set reach [setting SPARE_REACH]
set share_min [setting SPARE_SHARE_MIN 1]
set share_max [setting SPARE_SHARE_MAX 2]
foreach {name value} [list SPARE_REACH $reach SPARE_SHARE_MIN $share_min SPARE_SHARE_MAX $share_max] {
  if {![string is double -strict $value] || $value < 0 || ($name eq "SPARE_REACH" && $value == 0)} {
    unreadable "$name is '$value'"
  }
}
set wanted {}
set spec [setting SPARE_GROUP]
if {[llength $spec] % 2} {
  unreadable "SPARE_GROUP is not a list of master and count pairs"
}
foreach {master count} $spec {
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    unreadable "SPARE_GROUP names $master, which no LEF holds"
  }
  if {![string is integer -strict $count] || $count < 1} {
    unreadable "SPARE_GROUP gives $master a count of '$count'"
  }
  dict incr wanted $master $count
}

# spares that a metal-only change has used, from its record: instance, role and pin=net list
set used {}
set used_file [setting SPARE_USED none]
if {$used_file ne "none"} {
  if {[catch {open $used_file} channel]} {
    unreadable "cannot read the change record $used_file"
  }
  foreach line [split [read -nonewline $channel] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "spare"} continue
    if {[llength $fields] != 3 || [llength [lindex $fields 2]] != 5} {
      unreadable "the change record's row '$line' is not understood"
    }
    dict set used [lindex $fields 1] [list [lindex $fields 2 0] [split [lindex $fields 2 4] ,]]
  }
  close $channel
  if {![dict size $used]} {
    unreadable "the change record $used_file lists no spare"
  }
}

# instances
# One pass over the layout sorts every instance into spares, cells that count for the share and
# cells that must be within reach of a group.
set spares {}
set spare_count 0
set placed_cells 0
set reached {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} continue
  incr placed_cells
  set name [$inst getName]
  if {[string match spare_* $name]} {
    incr spare_count
    set group [lindex [split $name _] 1]
    if {![regexp {^g\d+$} $group]} {
      exception group "$name has no group name (gNN) in its second field"
      continue
    }
    dict lappend spares $group $inst
    continue
  }
  if {[string match CORE* [$master getType]] && ![regexp {^(BUF|HB)} $master_name] && [$inst isPlaced]} {
    lappend reached $inst
  }
}
if {!$spare_count} {
  exception spares "no spares: no instance of $input is named spare_*"
}

# composition
# Every group must hold exactly the masters and counts of SPARE_GROUP, and its box is the union
# of its placed cells.
set boxes {}
foreach group [lsort -dictionary [dict keys $spares]] {
  set held {}
  set box {}
  foreach inst [dict get $spares $group] {
    dict incr held [[$inst getMaster] getName]
    if {[dict exists $used [$inst getName]]} continue
    if {![$inst isPlaced]} {
      exception group "[$inst getName] is not placed"
      continue
    }
    set cell [$inst getBBox]
    if {![llength $box]} {
      set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
        [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
    }
  }
  foreach master [lsort -unique [concat [dict keys $wanted] [dict keys $held]]] {
    set have [expr {[dict exists $held $master] ? [dict get $held $master] : 0}]
    set want [expr {[dict exists $wanted $master] ? [dict get $wanted $master] : 0}]
    if {$have != $want} {
      exception group "$group holds $have $master, wanted $want"
    }
  }
  if {[llength $box]} {
    dict set boxes $group $box
  }
}
set group_names [lsort -dictionary [dict keys $spares]]
if {[llength $group_names]} {
  figure "groups: [llength $group_names], [lindex $group_names 0] to [lindex $group_names end], each wanted as $spec"
}

# tie nets
# Spare inputs hang on a tie net of their own group, spare outputs on no net or a net of their
# own, and a tie output only on inputs of its own group's spares. A net that reaches a port or a
# cell of the function is reported as such and not judged further.
proc spare_group {inst} {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    return ""
  }
  return [lindex [split $name _] 1]
}

proc is_tie {inst} {
  expr {[[$inst getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The first pin of the net, other than the given one, that is a port or a function cell's pin.
proc function_pin {net iterm} {
  foreach bterm [$net getBTerms] {
    return "port [$bterm getName]"
  }
  foreach other [$net getITerms] {
    if {$other ne $iterm && [spare_group [$other getInst]] eq ""} {
      return [pin_name $other]
    }
  }
  return ""
}

set input_pins 0
set output_pins 0
set tie_nets {}
set used_found 0
foreach group $group_names {
  foreach inst [dict get $spares $group] {
    set tie [is_tie $inst]
    if {[dict exists $used [$inst getName]]} {
      lassign [dict get $used [$inst getName]] role wanted_pins
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
      }
      figure "used: [$inst getName] [[$inst getMaster] getName] as $role, [join [lsort $pins] {, }]"
      if {[lsort $pins] ne [lsort $wanted_pins]} {
        exception used "[$inst getName] is on [join [lsort $pins] ,], the change record lists [join [lsort $wanted_pins] ,]"
      }
      incr used_found
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set direction [$mterm getIoType]
      set pin [pin_name $iterm]
      set net [$iterm getNet]
      if {$direction eq "INPUT" && !$tie} {
        incr input_pins
        if {$net eq "NULL"} {
          exception input "$pin is on no net"
          continue
        }
        set other [function_pin $net $iterm]
        if {$other ne ""} {
          exception function_net "$pin is on [$net getName] with $other"
          continue
        }
        set driven 0
        foreach term [$net getITerms] {
          set owner [$term getInst]
          if {[spare_group $owner] ne $group} {
            exception input "$pin is on [$net getName] with [pin_name $term] of another group"
            set driven -1
            break
          } elseif {[is_tie $owner] && [$term isOutputSignal]} {
            set driven 1
          }
        }
        if {$driven == 0} {
          exception input "$pin is on [$net getName], which no tie cell of $group drives"
        } elseif {$driven == 1} {
          dict set tie_nets [$net getName] 1
        }
      } elseif {$direction eq "OUTPUT"} {
        incr output_pins
        if {$net eq "NULL"} continue
        set other [function_pin $net $iterm]
        if {$other ne ""} {
          exception function_net "$pin is on [$net getName] with $other"
          continue
        }
        foreach term [$net getITerms] {
          if {$term eq $iterm} continue
          set owner [$term getInst]
          if {!$tie} {
            exception output "$pin is on [$net getName] with [pin_name $term]"
          } elseif {[spare_group $owner] ne $group || [is_tie $owner] || ![$term isInputSignal]} {
            exception tie "$pin drives [pin_name $term], not an input of a $group spare"
          }
        }
      } else {
        exception input "$pin is an [string tolower $direction] pin, which no spare should have"
      }
    }
  }
}
if {$spare_count} {
  figure "nets: $input_pins spare inputs on [dict size $tie_nets] tie nets, $output_pins outputs checked"
}
if {[dict size $used]} {
  figure "used: $used_found spares used as $used_file lists, [expr {$spare_count - $used_found}] unused"
  if {$used_found != [dict size $used]} {
    exception used "[expr {[dict size $used] - $used_found}] spares of the change record are not in the layout"
  }
}

# record
# The flow's record of the spares as placed, one row each, must match the layout to the
# nanometre. Orientations may be given as in DEF (N, FS) or as in the database (R0, MX).
set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
set record_file [setting SPARE_RECORD none]
if {$record_file ne "none"} {
  if {[catch {open $record_file} channel]} {
    unreadable "cannot read the record $record_file"
  }
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set rows {}
  set header ""
  foreach line $lines {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    set fields [split $line \t]
    if {$header eq ""} {
      set header $fields
      if {$header ne {instance master group x_um y_um orient}} {
        unreadable "the record's header is '$line'"
      }
      continue
    }
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 3]] ||
        ![string is double -strict [lindex $fields 4]]} {
      unreadable "the record's row '$line' is not understood"
    }
    lassign $fields name master group x y orient
    if {[dict exists $orients $orient]} {
      set orient [dict get $orients $orient]
    }
    if {[dict exists $rows $name]} {
      exception record "$name has two rows"
    }
    dict set rows $name [list $master $group [expr {round($x * 1000)}] [expr {round($y * 1000)}] $orient]
  }
  set matched 0
  foreach group $group_names {
    foreach inst [dict get $spares $group] {
      set name [$inst getName]
      if {![dict exists $rows $name]} {
        exception record "$name is not in the record"
        continue
      }
      lassign [dict get $rows $name] master row_group x y orient
      dict unset rows $name
      set location [$inst getLocation]
      set actual_x [expr {round([lindex $location 0] * 1000.0 / $dbu)}]
      set actual_y [expr {round([lindex $location 1] * 1000.0 / $dbu)}]
      set differences {}
      if {$master ne [[$inst getMaster] getName]} {
        lappend differences "master [[$inst getMaster] getName], recorded $master"
      }
      if {$row_group ne $group} {
        lappend differences "group $group, recorded $row_group"
      }
      if {$actual_x != $x || $actual_y != $y} {
        lappend differences [format "at (%.3f %.3f), recorded (%.3f %.3f)" \
          [expr {$actual_x / 1000.0}] [expr {$actual_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      }
      if {$orient ne [$inst getOrient]} {
        lappend differences "orientation [$inst getOrient], recorded $orient"
      }
      if {[llength $differences]} {
        exception record "$name [join $differences {, }]"
      } else {
        incr matched
      }
    }
  }
  foreach name [dict keys $rows] {
    exception record "$name is in the record but not in the layout"
  }
  figure "record: $matched of $spare_count spares as recorded in $record_file"
} else {
  figure "record: none given"
}

# reach
# Group boxes are binned on a grid of the reach, and each cell searches rings of bins outward
# from its own until no unseen bin can hold a nearer group. A ring r bins away lies at least
# (r - 1) bins from the cell.
set limit [expr {$reach * $dbu}]
set bin [expr {max(1, int($limit))}]
set die [$block getDieArea]
set columns [expr {[$die xMax] / $bin + 1}]
set grid_rows [expr {[$die yMax] / $bin + 1}]

proc ring {column line radius} {
  if {!$radius} {
    return [list $column $line]
  }
  set bins {}
  for {set step -$radius} {$step <= $radius} {incr step} {
    lappend bins [expr {$column + $step}] [expr {$line - $radius}] [expr {$column + $step}] [expr {$line + $radius}]
  }
  for {set step [expr {1 - $radius}]} {$step < $radius} {incr step} {
    lappend bins [expr {$column - $radius}] [expr {$line + $step}] [expr {$column + $radius}] [expr {$line + $step}]
  }
  return $bins
}

# The worst distance from a cell of $reached to the nearest box, the cell and its box, and the
# cells beyond the limit with their distances.
proc reach_of {boxes} {
  global bin columns grid_rows reached limit
  array set binned {}
  dict for {group box} $boxes {
    lassign $box x0 y0 x1 y1
    for {set column [expr {max(0, $x0 / $bin)}]} {$column <= min($columns - 1, $x1 / $bin)} {incr column} {
      for {set line [expr {max(0, $y0 / $bin)}]} {$line <= min($grid_rows - 1, $y1 / $bin)} {incr line} {
        lappend binned($column,$line) $group
      }
    }
  }
  set worst -1
  set worst_inst ""
  set worst_group ""
  set beyond {}
  set radius_max [expr {max($columns, $grid_rows)}]
  foreach inst $reached {
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2.0}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2.0}]
    set column [expr {min($columns - 1, max(0, int($x) / $bin))}]
    set line [expr {min($grid_rows - 1, max(0, int($y) / $bin))}]
    set best Inf
    set nearest ""
    for {set radius 0} {$radius <= $radius_max && $best > ($radius - 1) * $bin} {incr radius} {
      foreach {at_column at_line} [ring $column $line $radius] {
        if {![info exists binned($at_column,$at_line)]} continue
        foreach group $binned($at_column,$at_line) {
          lassign [dict get $boxes $group] x0 y0 x1 y1
          set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
          if {$distance < $best} {
            set best $distance
            set nearest $group
          }
        }
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_inst [$inst getName]
      set worst_group $nearest
    }
    if {$best > $limit} {
      lappend beyond [list $best [$inst getName] $nearest]
    }
  }
  list $worst $worst_inst $worst_group $beyond
}

set beyond {}
if {![dict size $boxes]} {
  figure "reach: no placed group, so no distance"
} elseif {![llength $reached]} {
  figure "reach: no flop or logic gate outside the spares"
} else {
  lassign [reach_of $boxes] worst worst_inst worst_group beyond
  figure [format "reach: worst %.3f um from %s to %s, %d of %d cells beyond %s um" [expr {$worst / $dbu}] \
    $worst_inst $worst_group [llength $beyond] [llength $reached] $reach]
}
set shown 20
foreach item [lrange [lsort -real -decreasing -index 0 $beyond] 0 $shown-1] {
  lassign $item distance name group
  exception reach [format "%s is %.3f um from %s, the nearest group" $name [expr {$distance / $dbu}] $group]
}
if {[llength $beyond] > $shown} {
  exception reach "[expr {[llength $beyond] - $shown}] more cells beyond $reach um"
}

# After a change, the reach of each master that it used, to the unused spares of that master. A
# shortfall is recorded, not judged: the groups were sized for the first change.
if {[dict size $used] && [llength $reached]} {
  set used_masters [lsort -unique [lmap name [dict keys $used] {[[$block findInst $name] getMaster] getName}]]
  foreach master $used_masters {
    set kind_boxes {}
    foreach group $group_names {
      foreach inst [dict get $spares $group] {
        if {[dict exists $used [$inst getName]] || [[$inst getMaster] getName] ne $master || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        dict set kind_boxes [$inst getName] [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
      }
    }
    if {![dict size $kind_boxes]} {
      figure "reach of unused $master: none left"
      continue
    }
    lassign [reach_of $kind_boxes] worst worst_inst worst_group kind_beyond
    figure [format "reach of unused %s: %d left, worst %.3f um from %s to %s, %d cells beyond %s um" $master \
      [dict size $kind_boxes] [expr {$worst / $dbu}] $worst_inst $worst_group [llength $kind_beyond] $reach]
    foreach item [lrange [lsort -real -decreasing -index 0 $kind_beyond] 0 4] {
      lassign $item distance name nearest
      figure [format "short of unused %s: %s is %.3f um from %s" $master $name [expr {$distance / $dbu}] $nearest]
    }
  }
}

# share
set others [expr {$placed_cells - $spare_count}]
set share [expr {$placed_cells ? 100.0 * $spare_count / $placed_cells : 0.0}]
figure [format "share: %d spares of %d placed cells (%d others), %.2f%%, wanted %s%% to %s%%" \
  $spare_count $placed_cells $others $share $share_min $share_max]
if {[dict size $used]} {
  set unused [expr {$spare_count - [dict size $used]}]
  figure [format "share of unused spares: %d of %d placed cells, %.2f%%" $unused $placed_cells \
    [expr {$placed_cells ? 100.0 * $unused / $placed_cells : 0.0}]]
}
if {$share < $share_min || $share > $share_max} {
  exception share [format "%.2f%% spares, outside %s%% to %s%%" $share $share_min $share_max]
}

write_report
