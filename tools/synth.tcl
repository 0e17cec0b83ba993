# Synthesis of one level, driven by the SYNTH_* variables that tools.mk exports

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set output [setting SYNTH_OUTPUT]
set reports [file dirname $output]
set_thread_count [setting SYNTH_THREADS 4]

# libraries
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}

# Hardened blocks and macros are read last, because the first library sets the time unit.
foreach lib [setting SYNTH_BLACKBOX_LIBS] {
  read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]

# sources, with hardened blocks as black boxes
set options [list -top $top]
foreach box [setting SYNTH_BLACKBOXES] {
  lappend options -blackbox $box
}
read_rtl {*}$options [setting SYNTH_FILES]
foreach reset [setting SYNTH_RESETS] {
  set_reset_inputs $reset
}
foreach module [setting SYNTH_KEEP] {
  set_keep_hierarchy -ports $module
}

# Registers keep the names and polarity of the RTL, so that the layout, the scan stitch and the
# equivalence check can pair them. Constant and equal registers stay too, at about 5% in cells.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# constraints
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT medium] -stages $reports/synth_stages

# results
write_netlist $output
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_register_record -flat $reports/synth_registers.tsv
