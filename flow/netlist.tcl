# Verilog netlist of a saved layout stage

read_db $::env(FLOW_INPUT)
write_verilog $::env(FLOW_OUTPUT)
