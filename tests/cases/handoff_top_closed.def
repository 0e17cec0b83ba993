# A top over one partition, with a wire of the top on the partition's reserved M6 track at y 1.680 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN handoff_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 4320 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
TRACKS X 9 DO 300 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 120 STEP 36 LAYER M1 ;
TRACKS X 9 DO 300 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 16 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 16 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 16 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 16 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 16 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 16 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 15 STEP 270 LAYER M2 ;
TRACKS X 9 DO 300 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 120 STEP 36 LAYER M3 ;
TRACKS X 45 DO 299 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 90 STEP 48 LAYER M4 ;
TRACKS X 12 DO 225 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 90 STEP 48 LAYER M5 ;
TRACKS X 60 DO 224 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 68 STEP 64 LAYER M6 ;
TRACKS X 16 DO 169 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 68 STEP 64 LAYER M7 ;
COMPONENTS 1 ;
- u_bank0 rules_partition + FIXED ( 1080 1152 ) N ;
END COMPONENTS
NETS 3 ;
- link
  + ROUTED M7 ( 2128 200 ) ( * 4000 ) ;
- feed
  + ROUTED M6 ( 6000 3600 ) ( 9000 * ) ;
- cross
  + ROUTED M6 ( 1500 1680 ) ( 2500 * ) ;
END NETS
END DESIGN
