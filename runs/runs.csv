run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
bank_place_1,wdb_bank,global route trial,39.1,0.0,27.6,2,,5890,first full-size bank; placement +81.4 ps; 2 M5 gcells over west of data SRAM 5
top_place_1,wdb_top,placement,-28.0,-380.6,8.9,,,86618,clk +70 ps; lclk miss from link_req_ready into the Req FIFO output stage
top_groute_1,wdb_top,global route trial,-401.0,-170000,,86,,86618,no repair after global route; forward chain from u_bank0 on M2/M3; SLVT 46%
bank_cts_1,wdb_bank,clock tree,36.4,0.0,8.6,,,,SRAM clock pins on the leaf nets; SRAM write data -39.5 ps hold at FF before repair; hold repair stopped at 4930 buffers (RSZ-0508)
bank_cts_2,wdb_bank,clock tree,37.7,0.0,8.8,,,6252,SRAM clocks 70 ps ahead of the flops; no SRAM input misses hold; 3435 hold buffers on scan paths
bank_route_1,wdb_bank,detailed route,53.7,0.0,3.1,9,0,6318,extracted; 9 gcell edges over the 25% adjusted capacity with free tracks; 1 clock net jogged on M4 and was routed again
bank_final_1,wdb_bank,final,56.2,0.0,2.9,,0,6318,whole sign-off: FAIL on gatesim/power/ir (bench scan_out check) and record; rules check clean
bank_final_2,wdb_bank,final,53.9,0.0,10.3,,0,6358,ECO hold margin 8 ps; 533 buffers and 56 resized; router 0 violations; rules check clean
