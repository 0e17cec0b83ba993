# Hold work of the top's ECO before its hold repair
source flow/top/return_hold.tcl
source flow/top/port_hold.tcl
