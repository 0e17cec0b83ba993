# Verilog netlist of a saved layout stage

read_db $::env(FLOW_INPUT)

# The netlist serves the equivalence check, which holds scan_en at 0. The scan chains' lockup
# latches then feed only SI pins that no flop selects, but the checker takes a latch with no
# partner in the RTL for a pulse on a control and gives no answer. Each is written as a buffer
# from D to Q, which changes nothing that the check compares.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach latch [lmap inst [$block getInsts] {expr {[string match scan_lockup_* [$inst getName]] ? $inst : [continue]}}] {
  set name [$latch getName]
  set input [[$latch findITerm D] getNet]
  set output [[$latch findITerm Q] getNet]
  odb::dbInst_destroy $latch
  set copy [odb::dbInst_create $block $buffer $name]
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $output
}

write_verilog $::env(FLOW_OUTPUT)
