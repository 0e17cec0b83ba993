name,figure,value
wdb_bank,cell_area_um2,4314.62
wdb_bank,core_area_um2,9423.04
wdb_bank,die_area_um2,9547.44
wdb_bank,excepted_endpoints,0
wdb_bank,exceptions,0
wdb_bank,hold_slack_ns,0.008404
wdb_bank,period_ns,0.952
wdb_bank,power_mw,39.714
wdb_bank,setup_slack_ns,0.042612
wdb_bank,synth_cells,22579
wdb_bank,timed_endpoints,44244
wdb_bank,wire_length_um,223458
wdb_top,bench_writes_per_cycle,0.952
wdb_top,cell_area_um2,8621.02
wdb_top,core_area_um2,198627
wdb_top,die_area_um2,201222
wdb_top,excepted_endpoints,504
wdb_top,exceptions,14
wdb_top,hold_slack_ns,0.002907
wdb_top,max_delays_ns,10.952
wdb_top,period_ns,0.952
wdb_top,power_mw,439.682
wdb_top,setup_slack_ns,0.023027
wdb_top,synth_cells,25813
wdb_top,timed_endpoints,41206
wdb_top,wire_length_um,2.41193e+06
