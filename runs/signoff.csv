name,figure,value
wdb_bank,cell_area_um2,4654.43
wdb_bank,core_area_um2,9423.04
wdb_bank,die_area_um2,9547.44
wdb_bank,excepted_endpoints,0
wdb_bank,exceptions,0
wdb_bank,hold_slack_ns,0.007812
wdb_bank,period_ns,0.952
wdb_bank,power_mw,82.959
wdb_bank,setup_slack_ns,0.05048
wdb_bank,synth_cells,22731
wdb_bank,timed_endpoints,43976
wdb_bank,wire_length_um,227353
wdb_top,bench_writes_per_cycle,0.952
wdb_top,cell_area_um2,10089.9
wdb_top,core_area_um2,198627
wdb_top,die_area_um2,201222
wdb_top,excepted_endpoints,504
wdb_top,exceptions,14
wdb_top,hold_slack_ns,0.009474
wdb_top,max_delays_ns,10.952
wdb_top,period_ns,0.952
wdb_top,power_mw,793.426
wdb_top,setup_slack_ns,0.012074
wdb_top,synth_cells,25815
wdb_top,timed_endpoints,41108
wdb_top,wire_length_um,2.42382e+06
