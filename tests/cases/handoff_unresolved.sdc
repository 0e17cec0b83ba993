# wdb_bank functional budgets written as plain numbers without the clock arrival, which the hand-off SDC check must refuse
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_propagated_clock [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay 571.2 -clock clk -max [all_inputs -no_clocks]
set_input_delay 47.6 -clock clk -min [all_inputs -no_clocks]
set_output_delay 571.2 -clock clk -max [all_outputs]
set_output_delay 0 -clock clk -min [all_outputs]
