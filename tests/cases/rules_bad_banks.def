# A top over two partitions. A wire and a via pad of the top lie on u_bank0's reserved M6 tracks,
# and u_bank1 stands 8 nm off the top's M6 tracks.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rules_bad_banks ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 4320 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
TRACKS X 60 DO 224 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 68 STEP 64 LAYER M6 ;
TRACKS X 16 DO 169 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 68 STEP 64 LAYER M7 ;
COMPONENTS 2 ;
- u_bank0 rules_partition + FIXED ( 1080 1152 ) N ;
- u_bank1 rules_partition + FIXED ( 6048 1160 ) N ;
END COMPONENTS
NETS 2 ;
- cross
  + ROUTED M6 ( 1500 1680 ) ( 2500 * ) ;
- bridge
  + ROUTED M7 ( 2128 3500 ) ( * 2192 ) VIA67 ;
END NETS
END DESIGN
