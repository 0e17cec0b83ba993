# Shift clock of wdb_bank with a scan_en budget that leaves 100 ps of the period (ps)

create_clock -name clk -period 10000 [get_ports clk]
set_input_delay -clock clk -max 9900 [get_ports scan_en]
set_input_delay -clock clk -min 0 [get_ports scan_en]
