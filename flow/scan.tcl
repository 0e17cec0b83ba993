# Scan: flops become scan flops, a first global placement, then chains stitched branch by branch

read_db $::env(FLOW_INPUT)
source flow/setup.tcl
read_sdc $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set chains_per_clock [expr {[info exists ::env(FLOW_SCAN_CHAINS)] ? $::env(FLOW_SCAN_CHAINS) : {clk 4}}]
set sync_first [expr {[info exists ::env(FLOW_SYNC_FIRST)] ? $::env(FLOW_SYNC_FIRST) : {*sync*stage1*}}]
set scan_en [[$block findBTerm scan_en] getNet]

# swap
# The scan flop has more pins than its plain twin, so each flop is made anew under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $name]} continue
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $name]] $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}
puts "scan: $swapped flops swapped"

# first global placement, for the stitch order only
global_placement -density 0.65 -skip_io

# The clock port behind a flop's clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# scan flops by clock and branch, with their places
# Before the tree a flop's branch is the net on its clock pin: a clock gate's output, or the
# clock port's own net for the ungated flops.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  set branch [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $x $y $inst $branch]
}

# A branch's flops, each followed by the nearest one left, from the flop nearest the last place
proc distance {flop from} {
  expr {abs([lindex $flop 0] - [lindex $from 0]) + abs([lindex $flop 1] - [lindex $from 1])}
}

proc nearest {members from} {
  set best 0
  set shortest inf
  set index 0
  foreach flop $members {
    set length [distance $flop $from]
    if {$length < $shortest} {
      set best $index
      set shortest $length
    }
    incr index
  }
  list $best $shortest
}

proc walk {members from} {
  set order {}
  while {[llength $members]} {
    set index [lindex [nearest $members $from] 0]
    set from [lindex $members $index]
    lappend order $from
    set members [lreplace $members $index $index]
  }
  return $order
}

# stitch
# A clock's branches are taken west to east by their centres. Each chain takes them in turn while
# they keep it within half of FLOW_SCAN_SLACK flops of an even share of the flops left, passing
# over any that would overfill it, and splits a branch by place only when no whole branch fills
# the gap. In a chain the branches follow one another nearest first, from the scan_in pin.
set slack [expr {[info exists ::env(FLOW_SCAN_SLACK)] ? $::env(FLOW_SCAN_SLACK) : 16}]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set chain [expr {[info exists ::env(FLOW_SCAN_FIRST)] ? $::env(FLOW_SCAN_FIRST) : 0}]
set latches 0
dict for {clock count} $chains_per_clock {
  if {![dict exists $flops $clock]} {
    error "no scan flops on clock $clock"
  }
  set groups {}
  foreach flop [dict get $flops $clock] {
    dict lappend groups [lindex $flop 3] $flop
  }
  set pool {}
  foreach item [lsort -integer -index 0 [lsort -index 1 [lmap {branch members} $groups {
    set centre [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 0}]] / [llength $members]}]
    list $centre [$branch getName] $branch [lsort -integer -index 0 $members]
  }]]] {
    lappend pool [lrange $item 2 3]
  }

  set left [llength [dict get $flops $clock]]
  for {set part 0} {$part < $count} {incr part} {
    set goal [expr {round($left / double($count - $part))}]
    set pieces {}
    set size 0
    set rest {}
    foreach item $pool {
      lassign $item branch members
      if {$size < $goal - $slack / 2 && $size + [llength $members] <= $goal + $slack / 2 || $part == $count - 1} {
        dict set pieces $branch $members
        incr size [llength $members]
      } else {
        lappend rest $item
      }
    }
    if {$size < $goal - $slack / 2} {
      lassign [lindex $rest 0] branch members
      set cut [expr {$goal - $size}]
      dict set pieces $branch [lrange $members 0 [expr {$cut - 1}]]
      lset rest 0 1 [lrange $members $cut end]
      incr size $cut
      puts "scan: chain $chain takes $cut of the [llength $members] flops of [$branch getName]"
    }
    set pool $rest
    incr left -$size

    set split [llength [lmap branch [dict keys $pieces] {
      expr {[llength [dict get $groups $branch]] != [llength [dict get $pieces $branch]] ? 1 : [continue]}
    }]]

    set port [$block findBTerm "scan_in\[$chain\]"]
    set from [[lindex [$port getBPins] 0] getBBox]
    set from [list [$from xCenter] [$from yCenter]]
    set order {}
    while {[dict size $pieces]} {
      set best {}
      dict for {branch piece} $pieces {
        set length [lindex [nearest $piece $from] 1]
        if {![llength $best] || $length < [lindex $best 1]} {
          set best [list $branch $length]
        }
      }
      set branch [lindex $best 0]
      lappend order {*}[walk [dict get $pieces $branch] $from]
      set pieces [dict remove $pieces $branch]
      set from [lindex $order end]
    }

    # A chain must not end on a synchronizer's first stage, whose output crosses clocks, so
    # the last flop that is no such stage is moved to the end.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![string match $sync_first [[lindex $order $index 2] getName]]} break
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # Nor may a synchronizer's first stage launch into a lockup latch, which is no flop of its
    # clock. Where a branch run would end on one, it changes place with the flop of its branch
    # before it.
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
      set flop [lindex $order $index]
      if {![string match $sync_first [[lindex $flop 2] getName]]} continue
      if {[lindex $order [expr {$index + 1}] 3] eq [lindex $flop 3]} continue
      set before [expr {$index - 1}]
      while {$before >= 0 && [string match $sync_first [[lindex $order $before 2] getName]]} {
        incr before -1
      }
      if {$before < 0 || [lindex $order $before 3] ne [lindex $flop 3]} {
        error "scan: chain $chain, a branch run ends on [[lindex $flop 2] getName] with no other flop before it"
      }
      set other [lindex $order $before]
      lset order $before $flop
      lset order $index $other
      puts "scan: chain $chain, [[lindex $flop 2] getName] moved off the end of its branch run"
    }

    # Where the chain passes to another branch, a latch clocked by the launching branch holds
    # the bit through the high phase, so the next flop gets half a cycle of hold whatever the
    # skew between the branches. Every crossing gets one, since the tree does not exist yet.
    set previous [$port getNet]
    set last {}
    set crossings 0
    foreach flop $order {
      lassign $flop x y inst branch
      if {[llength $last] && [lindex $last 3] ne $branch} {
        lassign $last last_x last_y last_inst last_branch
        set name "scan_lockup_${chain}_$crossings"
        set latch [odb::dbInst_create $block $lockup_master $name]
        $latch setLocation $last_x $last_y
        $latch setPlacementStatus PLACED
        set output [odb::dbNet_create $block "${name}_q"]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect $last_branch
        [$latch findITerm Q] connect $output
        set previous $output
        incr crossings
      }
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      set last $flop
    }
    incr latches $crossings

    # The output port keeps the buffer that synthesis put behind its tie-off, now fed by the chain.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [[$port_net getFirstOutput] getInst]
    set inputs [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $inputs] != 1} {
      error "scan_out\[$chain\] is driven by [$driver getName], which is no buffer"
    }
    set tie_net [[lindex $inputs 0] getNet]
    [lindex $inputs 0] connect $previous
    if {[llength [$tie_net getITerms]] == 1} {
      set tie [[$tie_net getFirstOutput] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    puts "scan: chain $chain on $clock, [llength $order] flops, [expr {$crossings + 1}] branch runs\
      ($split split), $crossings lockup latches, ends at [[lindex $order end 2] getName]"
    incr chain
  }
}
puts "scan: $latches lockup latches"

write_db $::env(FLOW_OUTPUT)
