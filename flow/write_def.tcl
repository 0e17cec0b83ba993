# DEF of a database, for the extraction

read_db $::env(FLOW_INPUT)
write_def $::env(FLOW_OUTPUT)
