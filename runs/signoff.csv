name,figure,value
wdb_bank,cell_area_um2,4324.25
wdb_bank,core_area_um2,9423.04
wdb_bank,die_area_um2,9547.44
wdb_bank,excepted_endpoints,0
wdb_bank,exceptions,0
wdb_bank,hold_slack_ns,0.008186
wdb_bank,period_ns,0.952
wdb_bank,power_mw,39.5457
wdb_bank,setup_slack_ns,0.047562
wdb_bank,synth_cells,22579
wdb_bank,timed_endpoints,44244
wdb_bank,wire_length_um,223462
wdb_top,bench_writes_per_cycle,0.952
wdb_top,cell_area_um2,9148.12
wdb_top,core_area_um2,198627
wdb_top,die_area_um2,201222
wdb_top,excepted_endpoints,504
wdb_top,exceptions,14
wdb_top,hold_slack_ns,0.003301
wdb_top,max_delays_ns,10.952
wdb_top,period_ns,0.952
wdb_top,power_mw,440.328
wdb_top,setup_slack_ns,0.024446
wdb_top,synth_cells,25849
wdb_top,timed_endpoints,41210
wdb_top,wire_length_um,2.43915e+06
wdb_top_freeze,bench_writes_per_cycle,0.952
wdb_top_freeze,cell_area_um2,8407.92
wdb_top_freeze,core_area_um2,198627
wdb_top_freeze,die_area_um2,201222
wdb_top_freeze,excepted_endpoints,504
wdb_top_freeze,exceptions,14
wdb_top_freeze,hold_slack_ns,0.003164
wdb_top_freeze,max_delays_ns,10.952
wdb_top_freeze,period_ns,0.952
wdb_top_freeze,power_mw,437.975
wdb_top_freeze,setup_slack_ns,0.033464
wdb_top_freeze,synth_cells,25849
wdb_top_freeze,timed_endpoints,41210
wdb_top_freeze,wire_length_um,2.39275e+06
