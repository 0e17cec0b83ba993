# Scan netlist of a placed level, with the length and polarity of each chain

read_db $::env(FLOW_INPUT)
source scripts/scan_trace.tcl
set block [ord::get_db_block]

write_verilog $::env(SCAN_NETLIST)

# One line a chain: index, flops, and 1 if scan_out shows the complement of what went in.
set chains [open $::env(SCAN_CHAINS) w]
set ports [lmap term [$block getBTerms] {expr {[string match scan_in* [$term getName]] ? [$term getName] : [continue]}}]
foreach port [lsort -dictionary $ports] {
  regexp {\[(\d+)\]} $port -> index
  set chain [trace_chain $port]
  if {[dict get $chain error] ne ""} {
    error "chain $index [dict get $chain error]"
  }
  if {[llength [dict get $chain blocks]]} {
    error "chain $index passes a block, which this netlist does not hold"
  }
  puts $chains "$index [llength [dict get $chain flops]] [expr {[dict get $chain inversions] % 2}]"
  puts "scan: chain $index, [llength [dict get $chain flops]] flops, [dict get $chain inversions] inversions"
}
close $chains
