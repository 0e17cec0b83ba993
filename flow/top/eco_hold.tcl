# Hold work of the top's ECO before its hold repair
# The return links are judged before the port budgets gain their second reference: after it,
# the return pins' slack read wrong and the first round buffered 1 link where 62 needed it.
source flow/top/return_hold.tcl
source flow/top/port_hold.tcl
