# A partition with an exception to each manufacturability rule, and a via pad on a reserved M6 track
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rules_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
TRACKS X 60 DO 224 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 17 STEP 64 LAYER M6 ;
TRACKS X 16 DO 169 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 17 STEP 64 LAYER M7 ;
COMPONENTS 5 ;
- u_padded AO222x2_ASAP7_75t_L + PLACED ( 1080 0 ) FS ;
- u_neighbour INVx1_ASAP7_75t_L + PLACED ( 1728 0 ) FS ;
- u_root BUFx2_ASAP7_75t_L + PLACED ( 540 0 ) FS ;
- u_leaf BUFx2_ASAP7_75t_L + PLACED ( 8100 0 ) FS ;
- u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 9180 0 ) FS ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 5 ;
- clk ( PIN clk ) ( u_root A ) + USE CLOCK ;
- clk_trunk ( u_root Y ) ( u_leaf A ) + USE CLOCK
  + ROUTED M2 ( 700 135 ) ( 8200 * ) ;
- clk_leaf ( u_leaf Y ) ( u_flop CLK ) + USE CLOCK ;
- data ( u_neighbour Y ) ( u_padded A1 )
  + ROUTED M6 ( 1200 528 ) ( 2300 * ) ;
- select ( u_padded B1 )
  + ROUTED M5 ( 2988 200 ) ( * 528 ) VIA56 ;
END NETS
END DESIGN
