run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
bank_place_1,wdb_bank,global route trial,39.1,0.0,27.6,2,,5890,first full-size bank; placement +81.4 ps; 2 M5 gcells over west of data SRAM 5
top_place_1,wdb_top,placement,-28.0,-380.6,8.9,,,86618,clk +70 ps; lclk miss from link_req_ready into the Req FIFO output stage
top_groute_1,wdb_top,global route trial,-401.0,-170000,,86,,86618,no repair after global route; forward chain from u_bank0 on M2/M3; SLVT 46%
