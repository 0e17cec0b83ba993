# wdb_top, scan shift mode (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name lclk -period 10000 [get_ports lclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan enable
# scan_en is held high for the whole of shift mode.
set_case_analysis 1 [get_ports scan_en]

# neighbours' drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk lclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file has a typical view only, so it takes 10% instead of 5%. The bank has a view
# for each corner and takes the 5% of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set host_clock [at_mean_arrival clk]
set link_clock [at_mean_arrival lclk]

# host side, north edge
set host_inputs [get_ports host_* -filter "direction == input"]
set host_outputs [get_ports host_* -filter "direction == output"]
set_input_delay {*}$host_clock -max 380 $host_inputs
set_input_delay {*}$host_clock -min 0 $host_inputs
set_output_delay {*}$host_clock -max 380 $host_outputs
set_output_delay {*}$host_clock -min 0 $host_outputs

# link side, south edge
set link_inputs [get_ports link_* -filter "direction == input"]
set link_outputs [get_ports link_* -filter "direction == output"]
set_input_delay {*}$link_clock -max 450 $link_inputs
set_input_delay {*}$link_clock -min 0 $link_inputs
set_output_delay {*}$link_clock -max 450 $link_outputs
set_output_delay {*}$link_clock -min 0 $link_outputs

# scan ports, chains 0 to 34 on clk and chain 35 on lclk, a fifth of the shift period
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_chain_in "scan_in\[$chain\]"
  lappend core_chain_out "scan_out\[$chain\]"
}
set_input_delay {*}$host_clock -max 2000 [get_ports $core_chain_in]
set_input_delay {*}$host_clock -min 0 [get_ports $core_chain_in]
set_output_delay {*}$host_clock -max 2000 [get_ports $core_chain_out]
set_output_delay {*}$host_clock -min 0 [get_ports $core_chain_out]
set_input_delay {*}$link_clock -max 2000 [get_ports {scan_in[35]}]
set_input_delay {*}$link_clock -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$link_clock -max 2000 [get_ports {scan_out[35]}]
set_output_delay {*}$link_clock -min 0 [get_ports {scan_out[35]}]

# scan_en has the chains' budget. Held at 1, it times nothing here, but the scan enable check
# reads this delay and bounds the scan_en tree to the rest of the period.
set_input_delay {*}$host_clock -max 2000 [get_ports scan_en]
set_input_delay {*}$host_clock -min 0 [get_ports scan_en]

# resets
# rst_n and lrst_n are asynchronous at the pins and feed only two-flop synchronizers in both domains.
# The zero input delay just gives their paths a start. They are bounded to one shift period and have
# no hold check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock lclk [get_ports lrst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n lrst_n}]
set_false_path -hold -from [get_ports {rst_n lrst_n}]

# clock crossings
# clk and lclk are asynchronous. Every crossing goes through a synchronizer or is a FIFO word held
# stable by its Gray pointer, so each path is bounded to one shift period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks lclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks lclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks lclk] -to [get_clocks clk]
