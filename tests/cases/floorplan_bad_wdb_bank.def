# A partition with one exception of each kind that the floorplan check finds: too full, rows
# and a flop in the SRAM margin, a port on the wrong edge, an SRAM turned east, a pin on M7,
# one chain that mixes clocks with no lockup latch between them, and one that stops
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_bad_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 11016 29160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 204 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 28890 N DO 204 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_sram fakeregfile_64x64 + PLACED ( 2160 540 ) FN ;
- u_first SDFHx1_ASAP7_75t_L + PLACED ( 540 0 ) FS ;
- u_second SDFHx1_ASAP7_75t_L + PLACED ( 8640 28890 ) N ;
END COMPONENTS
PINS 7 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M3 ( -9 0 ) ( 9 36 ) + PLACED ( 1000 29124 ) N ;
- rd_clk + NET rd_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M3 ( -9 0 ) ( 9 36 ) + PLACED ( 2000 29124 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 0 ) ( 9 36 ) + PLACED ( 3000 29124 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 0 ) ( 9 36 ) + PLACED ( 4000 29124 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M3 ( -9 0 ) ( 9 36 ) + PLACED ( 5000 29124 ) N ;
- wr_data[0] + NET wr_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 0 ) ( 9 36 ) + PLACED ( 6000 0 ) S ;
- wr_be[0] + NET wr_be[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -40 0 ) ( 40 80 ) + PLACED ( 7000 29080 ) N ;
END PINS
NETS 8 ;
- clk ( PIN clk ) ( u_first CLK ) ;
- rd_clk ( PIN rd_clk ) ( u_second CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_first SI ) ;
- chain_0 ( u_first QN ) ( u_second SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_second QN ) ;
- wr_data[0] ( PIN wr_data[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ;
- wr_be[0] ( PIN wr_be[0] ) ;
END NETS
END DESIGN
