run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
bank_place_1,wdb_bank,global route trial,39.1,0.0,27.6,2,,5890,first full-size bank; placement +81.4 ps; 2 M5 gcells over west of data SRAM 5
top_place_1,wdb_top,placement,-28.0,-380.6,8.9,,,86618,clk +70 ps; lclk miss from link_req_ready into the Req FIFO output stage
top_groute_1,wdb_top,global route trial,-401.0,-170000,,86,,86618,no repair after global route; forward chain from u_bank0 on M2/M3; SLVT 46%
bank_cts_1,wdb_bank,clock tree,36.4,0.0,8.6,,,,SRAM clock pins on the leaf nets; SRAM write data -39.5 ps hold at FF before repair; hold repair stopped at 4930 buffers (RSZ-0508)
bank_cts_2,wdb_bank,clock tree,37.7,0.0,8.8,,,6252,SRAM clocks 70 ps ahead of the flops; no SRAM input misses hold; 3435 hold buffers on scan paths
bank_route_1,wdb_bank,detailed route,53.7,0.0,3.1,9,0,6318,extracted; 9 gcell edges over the 25% adjusted capacity with free tracks; 1 clock net jogged on M4 and was routed again
bank_final_1,wdb_bank,final,56.2,0.0,2.9,,0,6318,whole sign-off: FAIL on gatesim/power/ir (bench scan_out check) and record; rules check clean
bank_final_2,wdb_bank,final,53.9,0.0,10.3,,0,6358,ECO hold margin 8 ps; 533 buffers and 56 resized; router 0 violations; rules check clean
top_groute_2,wdb_top,repair at global route,-1066,,,,,,placement repeaters out; nets over 60 um on M4-M7; legalizing the repair moved cells up to 153 um and the incremental route overflowed by 1144205 tracks; stopped
top_groute_3,wdb_top,repair at global route,-203.5,-88138,,6820,,88781,setup repair on M4/M5 estimates before routing and on global routes after; forward chain 13 repeaters for 515 um; SLVT 0%
top_groute_4,wdb_top,repair at global route,-264.8,-30087,,16677,,,merge fences 21.6 um in both bands with gates in rows by pin rank; forward chain -100 ps; south middle asked 388%
top_groute_5,wdb_top,repair at global route,-271.2,-39323,,1604,,93070,routed bank views; merge fences 21.6 um north and 10.8 um south; 16 to 33 repeaters on each failing chain
top_route_1,wdb_top,detailed route,,,,,481954,,long nets held to M4-M7; router stopped after its first pass with M6 and M4 shorts in the merge fences
top_final_1,wdb_top,final,-167.4,-12448,5.3,310,0,90335,all layers open to the router; extracted; functional mode; write bus into u_bank0 -167 ps with 33 repeaters
bank_ir_1,wdb_bank,final,37.0,0.0,9.6,79,0,6445,four 0.216 um M5 pairs over each SRAM with one on its middle; core M5 straps every 2.7 um from 1.35 um; M6 straps and pins unchanged; IR 0.28% on VDD and 0.27% on VSS at 82.1 mW (was 1.005% and 1.068%); sign-off setup +48.3 ps; rules check clean
bank_signoff_1,wdb_bank,sign-off,48.3,0.0,9.0,,0,4311,whole sign-off after the grid change: SIGNOFF PASS with --record; 27 checks pass
top_clean_1,wdb_top,final,-43.2,-1603,-7.4,,0,,"clean build on a fresh clone with the bank after its grid change; sign-off slack: setup -43.2 ps (79 endpoints), hold -7.4 ps at FF (2 endpoints); rules check 21 clock-layer exceptions"
top_trunks_1,wdb_top,final,-18.5,-337,7.7,,0,,broadcast trunks (BUFx12f every 100 um) and long links; bank views per corner; repair after global route -9.7 ps (was -278); sign-off setup -38.8 ps (202 endpoints) and hold passes
top_skew_1,wdb_top,final,-7.2,-71,9.2,,0,,forward stage hold table and RwD capture clocked about 40 ps late; sign-off setup -27.6 ps (132 endpoints)
top_margin_1,wdb_top,final,-0.9,-1,8.3,,0,,setup repaired 25 ps past zero after the tree; sign-off setup -23.1 ps (69 endpoints) and hold -3.5 ps at FF on link_rwd_ready
top_margin_2,wdb_top,final,10.0,0,10.5,,0,,hold margin 10 ps and end banks fed from above their leaf; sign-off setup -9.8 ps (9 endpoints) and hold +8.4 ps
top_v1,wdb_top,final,-2.2,,9.5,,0,,clk on an M7 pin and lclk port buffer; new power grid; two repeaters on each merge link; rules check 0 exceptions
top_v3,wdb_top,final,25.2,0,12.3,,0,90603,one repeater on each 125 um merge link; sign-off setup -17.4 ps (20 endpoints) hold +11.7 ps at FF port skew 36.7 ps; whole sign-off run
top_v4,wdb_top,final,26.7,0,10.3,,0,91463,bank view at the cells' 5% derate; scan_en setup paths false in the layout flow only; sign-off setup -2.0 ps (1 endpoint) hold +9.7 ps; whole sign-off run
top_slew_0,wdb_top,eco,-4.6,,-4.1,,6022,,repeaters every 50 um on trunks and 65 um on links; 18803 long nets over 35 ps at the ECO; mending them there left 6022 router violations and the final extraction stopped on 1967 shorts
top_slew_1,wdb_top,final,-39.5,-1294,9.4,,0,96281,repeaters every 45 um on trunks and links kept from repair; 6276 of 39362 long nets over 35 ps; sign-off setup -46.1 ps (104 endpoints) hold +5.1 ps; gap on the chains under 7 ps (was 24 to 29)
bank_r1,wdb_bank,final,50.6,0.0,7.8,,0,6862,returns zero without valid (about 600 return flops); die sized from 60% grew to 87.75 um and broke the outline goal (10107 um2 against 9548)
bank_r2,wdb_bank,final,40.4,0.0,8.1,,0,6789,outline fixed at the freeze 115.182 x 82.89 um; 63.5% at floorplan and 72% routed
top_r1,wdb_top,final,25.5,0.0,10.6,,0,,"first top after the return change and without clock delays; read a bank of the grown outline, not judged"
top_r2,wdb_top,final,35.7,0.0,10.1,,0,88593,returns zero without valid; merge stages a plain OR; capture gates enabled ahead; no clock delays; sign-off setup +37.9 ps hold +9.6 ps (r2_slack)
bank_r3,wdb_bank,final,40.4,0.0,8.1,,0,6789,bar vias on the SRAM supply bars with a 0.072 um M4 enclosure drawn about their cuts; LVS passes; whole sign-off SIGNOFF PASS with --record
top_r3,wdb_top,final,35.7,0.0,10.1,,0,88593,top_r2 with the bank of bank_r3; drop 1.74% VDD and 1.87% VSS (r3_ir)
clean_1,both,sign-off,37.9,0.0,9.6,,0,,make signoff from a fresh clone of cc8d8d6 with build/ empty: SIGNOFF PASS at wdb_bank and wdb_top; own checks 10 of 10; 59 min 40 s
top_r4,wdb_top,final,,,,,209,,M7 stubs at the banks' supply pins with VDD and VSS on one track; 209 router violations on M7 where stubs of the two nets meet; not kept
top_r5,wdb_top,final,25.9,0.0,10.6,,0,,stubs on alternate tracks; sign-off setup +40.9 ps hold +10.3 ps; drop 1.73% VDD and 1.87% VSS at a memory channel cell (r4_a)
top_r6,wdb_top,final,33.9,0.0,10.5,,0,,memory M6 straps across the RwD FIFO channels as well; drop 1.57% VDD and 1.65% VSS; sign-off setup -9.0 ps on 2 endpoints behind hold buffers (r5_a)
top_r7,wdb_top,final,48.2,0.0,10.6,,0,89303,ECO setup margin 50 ps kept by hold repair; sign-off setup +12.1 ps hold +9.5 ps (r6_slack)
clean_2,both,sign-off,12.1,0.0,9.5,,0,,make signoff from a fresh clone of 220b5bd with build/ empty: SIGNOFF PASS at wdb_bank and wdb_top; own checks 10 of 10; drop 1.57% VDD 1.65% VSS; 63 min 15 s
clean_3,both,sign-off,12.1,0.0,9.5,,0,,make signoff from a fresh clone of the release commit 161a542 (v1.1): SIGNOFF PASS at wdb_bank and wdb_top with the lock compared; own checks 10 of 10; figures equal to clean_2; 58 min 40 s
bank_scan_1,wdb_bank,final,56.6,0.0,9.8,,0,6521,chains stitched by clock branch with 98 lockup latches; hold buffers 5422 to 1985 (scan paths 4175 to 225); sign-off slack setup +58.4 ps hold +9.0 ps
top_scan_1,wdb_top,final,52.1,0.0,10.1,,0,88827,chains by clock branch with 29 lockup latches over the bank of bank_scan_1; hold buffers 23077 to 21619 (scan paths 4109 to 1039); sign-off slack setup +69.0 ps and hold -18.6 ps at SS on 51 host inputs into read_skid
top_c1,wdb_top,final,43.8,0.0,9.0,,0,89256,flow extracts as sign-off does; ECO margins 8 and 3 ps; sign-off slack setup +49.4 ps hold +9.0 ps (c1_slack); chain gap within 0.4 ps
bank_c2,wdb_bank,final,54.4,0.0,8.0,,0,,hold repair pads only missed ends; placed 30986 cells; 4293 hold buffers
top_c2,wdb_top,final,43.7,0.0,1.1,,0,87838,hold repair pads only missed ends; tree and route stages repair hold to 0 and -15 ps; return hold on the short bank links in the ECO; placed 61989; sign-off +54.4 ps and +1.10 ps (c2_slack)
top_ports_1,wdb_top,final,35.5,0.0,1.6,,0,,input register clock gates moved 25 to 46 ps ahead on the tree: port hold buffers 2386 to 403 but functional ones 2810 to 5415 into u_host_input; placed 66119; not kept
bank_c3,wdb_bank,final,57.9,0.0,8.1,,0,6426,chains by clock branch with the flow of top_c2; placed 27512; hold buffers 801 (178 scan 591 functional 32 port)
top_c3,wdb_top,final,48.3,0.0,3.1,,0,88166,chains by clock branch over bank_c3; placed 60784; hold buffers 7461 (64 scan 4065 functional 3332 port); sign-off +40.6 ps and +3.0 ps (c3_slack)
clean_4,both,sign-off,40.6,0.0,3.0,,0,,make signoff from a fresh clone of cc345f4: wdb_bank PASS; wdb_top FAIL crossings (synchronizer first stage into a lockup latch) and clocks (latch clock slew 107.5 ps at TT); 57 min 26 s
clean_5,both,sign-off,57.4,0.0,3.0,,0,,make signoff from a fresh clone of df85b0e: SIGNOFF PASS at wdb_bank and wdb_top with the lock compared and the bench locked; own checks 12 of 12; placed 60885 + 8 x 27660; 55 min 46 s
clean_6,both,sign-off,57.4,0.0,3.0,,0,,make signoff from a fresh clone of the release commit 803fc1d (v1.2): SIGNOFF PASS at wdb_bank and wdb_top with the lock compared; own checks 12 of 12; figures equal to clean_5; 52 min 57 s
bank_mem_1,wdb_bank,final,36.5,0.0,8.4,,0,6449,memory clocks gated by access (18 gates); placed 27654; hold buffers 816 (186 scan 602 functional 28 port); sign-off setup +42.6 ps hold +8.4 ps power 39.71 mW drop 0.22% VDD 0.25% VSS (--only slack clocks power ir); flow setup is the scan_en port path that sign-off holds at 0
top_mem_1,wdb_top,final,20.2,0.0,-2.0,,0,,memory clocks gated over bank_mem_1; one ECO round (1194 hold buffers and 454 on return links); sign-off hold -2.0 ps on 4 bank4 forward ends and setup +22.3 ps (--only slack)
top_mem_2,wdb_top,final,20.2,0.0,3.2,,0,,second ECO round on a fresh extraction (41 return-link and 11 other hold buffers); sign-off setup +22.3 ps hold +3.2 ps (--only slack); 5 FIFO write gate clock pins over the slew limit in the flow's final report (not read then)
clean_8,both,sign-off,42.6,0.0,8.4,,0,,make signoff from a fresh clone of fd65886 without --record: wdb_bank passes every check but record (power moved from 82.63 to 39.71 mW); bank layout byte-identical to bank_mem_1; stopped during the top's run
clean_9,both,sign-off,22.3,0.0,3.2,,0,,make signoff --record from a fresh clone of 577507b: wdb_bank SIGNOFF PASS; wdb_top FAIL electrical only (FIFO write gate clock pins 352 ps of slew against 320); own checks passed; 66 min 12 s
top_mem_3,wdb_top,final,11.8,0.0,3.1,,0,,tree feeds for SRAM pins only from nets whose driver is within 100 um; no slew miss; macro 0 read gate fell back to a leaf 150 um away and was clocked 107 ps after the lclk mean
top_mem_4,wdb_top,final,21.9,0.0,2.9,,0,87834,nearest net where none is within reach; no slew or capacitance miss; placed 60371; hold buffers 7971 (50 scan 4925 functional 2996 port); bank layout unchanged
clean_10,both,sign-off,23.0,0.0,2.9,,0,,make signoff --record from a fresh clone of d11ea77: SIGNOFF PASS at wdb_bank and wdb_top with the lock compared and the bench locked; own checks 14 of 14; bank 39.71 mW top 439.68 mW; placed 60371 + 8 x 27654; 67 min 35 s
clean_11,both,sign-off,23.0,0.0,2.9,,0,,make signoff --record from a fresh clone of the release commit d854402 (v1.3): SIGNOFF PASS at wdb_bank and wdb_top with the lock compared; own checks 14 of 14; layouts and recorded figures equal to clean_10; 65 min 22 s beside CI (22 of 22 in 29 min 44 s)
bank_spares_1,wdb_bank,final,40.5,0.0,8.2,,0,,spare stage: 10 groups of 32 (320 cells) fixed and tied before the first placement; final log none moved resized or connected; whole bank sign-off run passed; hold buffers 484 against 816
top_spares_1,wdb_top,placement,,,,,,,spare stage 55 groups of 19; placement check failed: second AO32x1 of each group inside the first one's padding (one free site between two padded cells)
top_spares_2,wdb_top,final,35.1,0.0,3.2,,0,,two sites where padded cells meet; 55 groups 1045 cells; none moved resized or connected; spare check worst reach 53.9 um share 1.71%; placed 61251 (60206 others)
clean_12,both,sign-off,33.5,0.0,3.2,,0,,make signoff --record from a fresh clone of d01e1cb: SIGNOFF PASS at wdb_bank and wdb_top with the lock compared and the bench locked; own checks 17 of 17; bank 39.55 mW top 437.97 mW; spares 8 x 320 + 1045; 56 min 44 s; CI 26 of 26 in 26 min 44 s
clean_13,both,sign-off,33.5,0.0,3.2,,0,,make signoff --record from a fresh clone of the release commit bd184ac (v1.4): SIGNOFF PASS at wdb_bank and wdb_top with the lock compared; own checks 17 of 17; layouts and recorded figures equal to clean_12; 51 min 11 s beside CI (27 of 27 in 23 min 12 s)
clean_14,both,sign-off,33.5,0.0,3.2,,0,,make signoff --record from a fresh clone of 3d8a4eb: base digests equal to release 1.4; counter freeze made in metal (9 spares; 36 nets rerouted; 0 cells added removed moved or resized); SIGNOFF PASS at wdb_bank and wdb_top_freeze; own checks 17 of 17; bank 39.55 mW top 437.98 mW; 65 min 3 s; CI 30 of 30 in 24 min 14 s
freeze_1,wdb_top_freeze,final,35.1,0.0,3.2,,0,,"counter freeze in metal on the release 1.4 top: 9 spares; 34 nets touched 2 neighbours moved; 2 touched nets ran above M4; slew clean with a repeater; M2-M7 and V1-V6 changed, M1 and V7-M9 not"
clean_15,both,sign-off,33.5,0.0,3.2,,0,,make signoff --record from a fresh clone of the release commit 22f9771 (v1.5): base digests equal to release 1.4; SIGNOFF PASS at wdb_bank and wdb_top_freeze; own checks 18 of 18; changed top DEF and GDS and recorded figures equal to clean_14; 60 min 27 s; handoff 35 views; CI 31 of 31 in 22 min 54 s
reserved_r1,wdb_top,final,26.9,0.0,3.0,,2,,top laid out from the RTL with the counter freeze; bank row at 51.84 um on the 8.64 um grid; M6 obstructions on the banks' reserved tracks; 2 M5 spacing violations where M5 straps stop beside banks 2 and 7
reserved_r2,wdb_top,final,51.2,0.0,3.0,,0,,M5 straps beside a bank stop two more M4 tracks lower; 0 router violations; rules check 5 clock_layer exceptions on clknet_0__25930_
reserved_r3,wdb_top,final,51.2,0.0,3.3,,0,,clock jog hook routes again every wire on the clock layers within 1 um of a jog (46 and 202); rules check clean; signed off as clean_16
clean_16,both,sign-off,,,,,,,make signoff --record from a fresh clone of d584725: FAIL; bank digests equal release 1.4; port_buffers (host_rd_valid) and flat-timing hold -24.0 ps at FF; the top's sign-off killed by the OOM killer beside CI; 26 min 13 s; CI 31 of 31 in 28 min 36 s
reserved_r4,wdb_top,final,16.7,0.0,-0.14,,0,,port cells held through the route stage's setup repair; ECO hold from the port registers' mean as well; second ECO round buffered 306 return links
reserved_r5,wdb_top,final,16.7,0.0,-0.17,,0,,clock jog hook routes again only clock nets beside a jog (3); hold still negative
reserved_r6,wdb_top,final,18.7,0.0,3.4,,0,,bare input port buffered again after the setup repair (host_rd_valid); port hold from the port registers' mean at routing and in the ECO; signed off as clean_17
clean_17,both,sign-off,24.4,0.0,3.3,,0,,make signoff --record from a fresh clone of 9fc3a26: bank digests equal release 1.4; SIGNOFF PASS at wdb_bank (28) and wdb_top (29); rules 0 at both levels with vias; top LEF 3917 M7 and 8 x 161 M6 tracks open; own checks 21 of 21; flat +45.3/+3.3 ps; bank 39.55 mW top 440.33 mW; 57 min 6 s
clean_18,both,sign-off,24.4,0.0,3.3,,0,,make signoff --record from a fresh clone of the release commit 1cfde8c (v1.6): bank digests equal release 1.4; SIGNOFF PASS at wdb_bank and wdb_top; top DEF and GDS and recorded figures equal to clean_17; own checks 21 of 21; 52 min 21 s
