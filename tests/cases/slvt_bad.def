# Three of four logic cells are SLVT, above the quarter that the SLVT check allows
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 270 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_tap TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
- u_first BUFx2_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
- u_second INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
- u_third NAND2xp5_ASAP7_75t_SL
  + PLACED ( 1620 0 ) N ;
- u_fourth INVx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
- u_memory fakeregfile_64x64 + PLACED ( 2700 0 ) N ;
END COMPONENTS
END DESIGN
