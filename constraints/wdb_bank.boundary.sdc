# Drivers and loads that the top puts on the bank's pins (ps, fF)

# The bank's timing views are written without this file, since the top times its own drivers.
if {[info exists ::env(SDC_NO_BOUNDARY)] && $::env(SDC_NO_BOUNDARY)} {
  return
}

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
