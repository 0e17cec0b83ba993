# The bank's clock at 300 ps, which no register-to-register path of the bank meets
create_clock -name clk -period 300 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
