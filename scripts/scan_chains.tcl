# Length, polarity and clock of every scan chain of a netlist, traced flat through its blocks

foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
foreach netlist $::env(SCAN_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SCAN_TOP)
source scripts/scan_trace.tcl
set block [ord::get_db_block]

# One line a chain: index, flops, 1 if scan_out shows the complement of what went in, and the
# clock port of its flops.
set chains [open $::env(SCAN_CHAINS) w]
set ports [lmap term [$block getBTerms] {expr {[string match scan_in* [$term getName]] ? [$term getName] : [continue]}}]
if {![llength $ports]} {
  error "no scan_in port on $::env(SCAN_TOP)"
}
foreach port [lsort -dictionary $ports] {
  regexp {\[(\d+)\]} $port -> index
  set chain [trace_chain $port]
  if {[dict get $chain error] ne ""} {
    error "chain $index [dict get $chain error]"
  }
  if {[dict get $chain end] ne "scan_out\[$index\]"} {
    error "chain $index ends at [dict get $chain end]"
  }
  set flops [dict get $chain flops]
  set clocks [lsort -unique [lmap flop $flops {clock_root [$flop findITerm CLK]}]]
  if {[llength $clocks] != 1 || $clocks eq ""} {
    error "chain $index is clocked from {$clocks}"
  }
  puts $chains "$index [llength $flops] [expr {[dict get $chain inversions] % 2}] $clocks"
  puts "scan: chain $index, [llength $flops] flops, [dict get $chain inversions] inversions, $clocks"
}
close $chains
