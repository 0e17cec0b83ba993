# A top with one exception of each kind that only a top has: a wide channel between its two
# banks, an outline far from 5:1 and a bank turned upside down
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_bad_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 280044 99900 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 5186 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 99630 N DO 5186 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_bank0 wdb_bank + PLACED ( 10000 8640 ) N ;
- u_bank1 wdb_bank + PLACED ( 145182 8640 ) FS ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 140000 99852 ) N ;
END PINS
NETS 1 ;
- clk ( PIN clk ) ( u_bank0 clk ) ( u_bank1 clk ) ;
END NETS
END DESIGN
