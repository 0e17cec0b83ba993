# Scan chains of a routed level in shift order, traced from each scan_in port

read_db $::env(FLOW_INPUT)
source scripts/scan_trace.tcl
set block [ord::get_db_block]
set ports [lmap term [$block getBTerms] {expr {[string match scan_in* [$term getName]] ? [$term getName] : [continue]}}]

set summary {}
set order {}
foreach port [lsort -dictionary $ports] {
  regexp {\[(\d+)\]} $port -> index
  set chain [trace_chain $port]
  if {[dict get $chain error] ne ""} {
    error "handoff: chain $index [dict get $chain error]"
  }
  set flops [dict get $chain flops]
  set clocks [lsort -unique [lmap flop $flops {clock_root [$flop findITerm CLK]}]]
  set through [dict get $chain blocks]
  set lockups {}
  foreach pair [dict get $chain latches] {
    dict set lockups [lindex $pair 1] [lindex $pair 0]
  }
  if {[llength $flops]} {
    lappend summary [format "%-6s %-14s %-6s %6d %7d %5d  %s  %s" $index [dict get $chain end] [join $clocks +] \
      [llength $flops] [dict size $lockups] [dict get $chain inversions] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  } else {
    lappend summary [format "%-6s %-14s %-6s %6s %7s %5d  through %s" $index [dict get $chain end] - - - \
      [dict get $chain inversions] [join $through]]
  }
  lappend order "chain $index"
  foreach flop $flops {
    lappend order "  [$flop getName]"
    if {[dict exists $lockups $flop]} {
      lappend order "  [[dict get $lockups $flop] getName] (lockup latch)"
    }
  }
}

set report [open $::env(FLOW_OUTPUT) w]
puts $report "# $::env(FLOW_TOP) scan chains, from scan_in to scan_out; inversions count the flops (QN) and inverters"
puts $report "# a lockup latch passes its D to Q while its clock is low and adds no shift cycle"
puts $report [format "%-6s %-14s %-6s %6s %7s %5s  %s" chain end clock flops latches inv "first flop, last flop (or the block chain passed)"]
puts $report [join $summary \n]
puts $report ""
puts $report [join $order \n]
close $report
puts "handoff: [llength $summary] chains traced"
