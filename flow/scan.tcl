# Scan: flops become scan flops, a first global placement, then chains stitched by location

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

# scan flops by clock, with their places
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $x $y $inst]
}

# stitch
# Each clock's flops are split into vertical stripes of equal count, one chain a stripe. A chain
# snakes through its stripe in bands from south to north, so that it ends near its scan_out pin
# and only the scan_in net runs the height of the block, off every functional path.
set band [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
set chain [expr {[info exists ::env(FLOW_SCAN_FIRST)] ? $::env(FLOW_SCAN_FIRST) : 0}]
dict for {clock count} $chains_per_clock {
  if {![dict exists $flops $clock]} {
    error "no scan flops on clock $clock"
  }
  set members [lsort -integer -index 0 [dict get $flops $clock]]
  set size [expr {int(ceil([llength $members] / double($count)))}]
  for {set part 0} {$part < $count} {incr part} {
    set stripe [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set rows {}
    foreach flop $stripe {
      dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
    }
    set order {}
    set west_first 1
    foreach row [lsort -integer [dict keys $rows]] {
      set line [lsort -integer -index 0 [dict get $rows $row]]
      if {!$west_first} {
        set line [lreverse $line]
      }
      lappend order {*}[lmap flop $line {lindex $flop 2}]
      set west_first [expr {!$west_first}]
    }

    # A chain must not end on a synchronizer's first stage, whose output crosses clocks, so
    # the last flop that is no such stage is moved to the end.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![string match $sync_first [[lindex $order $index] getName]]} break
    }
    set order [concat [lreplace $order $index $index] [lindex $order $index]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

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
    puts "scan: chain $chain on $clock, [llength $order] flops, ends at [[lindex $order end] getName]"
    incr chain
  }
}

write_db $::env(FLOW_OUTPUT)
