# Port budgets of wdb_bank, for either mode; needs $period and the clock clk (ps)

# Every bank pin is a flop, and the top drives and captures these buses over about 500 um of wire,
# so the top is given 60% of the period and the bank keeps 40% for its side.
set outside_share 0.60
set outside [expr {$outside_share * $period}]
# The top launches every input from a flop, so no input changes earlier than 5% of the period after
# the edge. That floor keeps hold repair off the input buses.
set hold_floor [expr {0.05 * $period}]

source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]

# north edge: write and read buses, configuration
set north_inputs [get_ports {wr_valid wr_line* wr_data* wr_be* wr_poison rd_valid rd_line* rd_slot* cfg_combine cfg_inject cfg_age_limit* flush}]
set_input_delay {*}$reference -max $outside $north_inputs
set_input_delay {*}$reference -min $hold_floor $north_inputs

# north edge: read result and forward return
set north_outputs [get_ports {res_valid res_kind* res_slot* res_entry* fwd_valid fwd_slot* fwd_data* fwd_poison rd_throttle}]
set_output_delay {*}$reference -max $outside $north_outputs
set_output_delay {*}$reference -min 0 $north_outputs

# south edge: drain, completions, resets of the entry state
set south_inputs [get_ports {drn_gnt requeue gen_clear cmp_valid cmp_entry* cmp_gen*}]
set_input_delay {*}$reference -max $outside $south_inputs
set_input_delay {*}$reference -min $hold_floor $south_inputs

set south_outputs [get_ports {drn_req drn_valid drn_line* drn_entry* drn_gen* drn_data* drn_be* drn_partial drn_poison rel_valid rel_entry* credit* ev_parity ev_poison ev_drop}]
set_output_delay {*}$reference -max $outside $south_outputs
set_output_delay {*}$reference -min 0 $south_outputs

# reset, already synchronized to clk by the top
set_input_delay {*}$reference -max $outside [get_ports rst_n]
set_input_delay {*}$reference -min $hold_floor [get_ports rst_n]

# scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$reference -max $outside $scan_inputs
set_input_delay {*}$reference -min $hold_floor $scan_inputs
set_output_delay {*}$reference -max $outside [get_ports scan_out*]
set_output_delay {*}$reference -min 0 [get_ports scan_out*]
