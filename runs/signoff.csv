name,figure,value
wdb_bank,cell_area_um2,4310.85
wdb_bank,core_area_um2,9423.04
wdb_bank,die_area_um2,9547.44
wdb_bank,excepted_endpoints,0
wdb_bank,exceptions,0
wdb_bank,hold_slack_ns,0.009033
wdb_bank,period_ns,0.952
wdb_bank,power_mw,82.0789
wdb_bank,setup_slack_ns,0.048253
wdb_bank,synth_cells,20779
wdb_bank,timed_endpoints,40168
wdb_bank,wire_length_um,239584
