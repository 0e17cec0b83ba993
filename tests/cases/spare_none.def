# The good case without spares
# Written by tests/cases/spare_cases.py.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_none ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 39960 19980 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11070 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11340 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11610 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12150 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12420 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12690 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 12960 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13230 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 13500 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 13770 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14040 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14310 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 14580 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 14850 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15120 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15390 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 15660 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 15930 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16200 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 16470 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 16740 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 17010 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17280 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 17550 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 17820 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 18090 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 18360 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 18630 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 18900 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 19170 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19440 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 19710 N DO 740 BY 1 STEP 54 0 ;
COMPONENTS 88 ;
- u_logic_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1026 540 ) FS ;
- u_logic_1 NAND2x1_ASAP7_75t_L + PLACED ( 5076 540 ) FS ;
- u_logic_2 INVx1_ASAP7_75t_L + PLACED ( 9180 540 ) FS ;
- u_logic_3 NOR2x1_ASAP7_75t_L + PLACED ( 13284 540 ) FS ;
- u_logic_4 AOI21x1_ASAP7_75t_L + PLACED ( 17388 540 ) FS ;
- u_logic_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 21492 540 ) FS ;
- u_logic_6 NAND2x1_ASAP7_75t_L + PLACED ( 25596 540 ) FS ;
- u_logic_7 BUFx2_ASAP7_75t_L + PLACED ( 29700 540 ) FS ;
- u_logic_8 INVx1_ASAP7_75t_L + PLACED ( 33804 540 ) FS ;
- u_logic_9 HB1xp67_ASAP7_75t_L + PLACED ( 37908 540 ) FS ;
- u_logic_10 DFFHQNx1_ASAP7_75t_L + PLACED ( 1026 4050 ) N ;
- u_logic_11 NAND2x1_ASAP7_75t_L + PLACED ( 5076 4050 ) N ;
- u_logic_12 INVx1_ASAP7_75t_L + PLACED ( 9180 4050 ) N ;
- u_logic_13 NOR2x1_ASAP7_75t_L + PLACED ( 13284 4050 ) N ;
- u_logic_14 AOI21x1_ASAP7_75t_L + PLACED ( 17388 4050 ) N ;
- u_logic_15 DFFHQNx1_ASAP7_75t_L + PLACED ( 21492 4050 ) N ;
- u_logic_16 NAND2x1_ASAP7_75t_L + PLACED ( 25596 4050 ) N ;
- u_logic_17 BUFx2_ASAP7_75t_L + PLACED ( 29700 4050 ) N ;
- u_logic_18 INVx1_ASAP7_75t_L + PLACED ( 33804 4050 ) N ;
- u_logic_19 HB1xp67_ASAP7_75t_L + PLACED ( 37908 4050 ) N ;
- u_logic_20 DFFHQNx1_ASAP7_75t_L + PLACED ( 1026 7560 ) FS ;
- u_logic_21 NAND2x1_ASAP7_75t_L + PLACED ( 5076 7560 ) FS ;
- u_logic_22 INVx1_ASAP7_75t_L + PLACED ( 9180 7560 ) FS ;
- u_logic_23 NOR2x1_ASAP7_75t_L + PLACED ( 13284 7560 ) FS ;
- u_logic_24 AOI21x1_ASAP7_75t_L + PLACED ( 17388 7560 ) FS ;
- u_logic_25 DFFHQNx1_ASAP7_75t_L + PLACED ( 21492 7560 ) FS ;
- u_logic_26 NAND2x1_ASAP7_75t_L + PLACED ( 25596 7560 ) FS ;
- u_logic_27 BUFx2_ASAP7_75t_L + PLACED ( 29700 7560 ) FS ;
- u_logic_28 INVx1_ASAP7_75t_L + PLACED ( 33804 7560 ) FS ;
- u_logic_29 HB1xp67_ASAP7_75t_L + PLACED ( 37908 7560 ) FS ;
- u_logic_30 DFFHQNx1_ASAP7_75t_L + PLACED ( 1026 11070 ) N ;
- u_logic_31 NAND2x1_ASAP7_75t_L + PLACED ( 5076 11070 ) N ;
- u_logic_32 INVx1_ASAP7_75t_L + PLACED ( 9180 11070 ) N ;
- u_logic_33 TIELOx1_ASAP7_75t_L + PLACED ( 13284 11070 ) N ;
- u_logic_34 AOI21x1_ASAP7_75t_L + PLACED ( 17388 11070 ) N ;
- u_logic_35 DFFHQNx1_ASAP7_75t_L + PLACED ( 21492 11070 ) N ;
- u_logic_36 NAND2x1_ASAP7_75t_L + PLACED ( 25596 11070 ) N ;
- u_logic_37 BUFx2_ASAP7_75t_L + PLACED ( 29700 11070 ) N ;
- u_logic_38 INVx1_ASAP7_75t_L + PLACED ( 33804 11070 ) N ;
- u_logic_39 HB1xp67_ASAP7_75t_L + PLACED ( 37908 11070 ) N ;
- u_logic_40 DFFHQNx1_ASAP7_75t_L + PLACED ( 1026 14580 ) FS ;
- u_logic_41 NAND2x1_ASAP7_75t_L + PLACED ( 5076 14580 ) FS ;
- u_logic_42 INVx1_ASAP7_75t_L + PLACED ( 9180 14580 ) FS ;
- u_logic_43 NOR2x1_ASAP7_75t_L + PLACED ( 13284 14580 ) FS ;
- u_logic_44 AOI21x1_ASAP7_75t_L + PLACED ( 17388 14580 ) FS ;
- u_logic_45 DFFHQNx1_ASAP7_75t_L + PLACED ( 21492 14580 ) FS ;
- u_logic_46 NAND2x1_ASAP7_75t_L + PLACED ( 25596 14580 ) FS ;
- u_logic_47 BUFx2_ASAP7_75t_L + PLACED ( 29700 14580 ) FS ;
- u_logic_48 INVx1_ASAP7_75t_L + PLACED ( 33804 14580 ) FS ;
- u_logic_49 HB1xp67_ASAP7_75t_L + PLACED ( 37908 14580 ) FS ;
- u_logic_50 DFFHQNx1_ASAP7_75t_L + PLACED ( 1026 18090 ) N ;
- u_logic_51 NAND2x1_ASAP7_75t_L + PLACED ( 5076 18090 ) N ;
- u_logic_52 INVx1_ASAP7_75t_L + PLACED ( 9180 18090 ) N ;
- u_logic_53 NOR2x1_ASAP7_75t_L + PLACED ( 13284 18090 ) N ;
- u_logic_54 AOI21x1_ASAP7_75t_L + PLACED ( 17388 18090 ) N ;
- u_logic_55 DFFHQNx1_ASAP7_75t_L + PLACED ( 21492 18090 ) N ;
- u_logic_56 NAND2x1_ASAP7_75t_L + PLACED ( 25596 18090 ) N ;
- u_logic_57 BUFx2_ASAP7_75t_L + PLACED ( 29700 18090 ) N ;
- u_logic_58 INVx1_ASAP7_75t_L + PLACED ( 33804 18090 ) N ;
- u_logic_59 HB1xp67_ASAP7_75t_L + PLACED ( 37908 18090 ) N ;
- u_clock_buffer BUFx2_ASAP7_75t_L + PLACED ( 19980 0 ) FS ;
- TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) FS ;
- TAP_6 TAPCELL_ASAP7_75t_L + PLACED ( 0 1620 ) FS ;
- TAP_12 TAPCELL_ASAP7_75t_L + PLACED ( 0 3240 ) FS ;
- TAP_18 TAPCELL_ASAP7_75t_L + PLACED ( 0 4860 ) FS ;
- TAP_24 TAPCELL_ASAP7_75t_L + PLACED ( 0 6480 ) FS ;
- TAP_30 TAPCELL_ASAP7_75t_L + PLACED ( 0 8100 ) FS ;
- TAP_36 TAPCELL_ASAP7_75t_L + PLACED ( 0 9720 ) FS ;
- TAP_42 TAPCELL_ASAP7_75t_L + PLACED ( 0 11340 ) FS ;
- TAP_48 TAPCELL_ASAP7_75t_L + PLACED ( 0 12960 ) FS ;
- TAP_54 TAPCELL_ASAP7_75t_L + PLACED ( 0 14580 ) FS ;
- TAP_60 TAPCELL_ASAP7_75t_L + PLACED ( 0 16200 ) FS ;
- TAP_66 TAPCELL_ASAP7_75t_L + PLACED ( 0 17820 ) FS ;
- TAP_72 TAPCELL_ASAP7_75t_L + PLACED ( 0 19440 ) FS ;
- FILLER_1 FILLER_ASAP7_75t_L + PLACED ( 38502 270 ) N ;
- DECAP_1 DECAPx2_ASAP7_75t_L + PLACED ( 38718 270 ) N ;
- FILLER_13 FILLER_ASAP7_75t_L + PLACED ( 38502 3510 ) N ;
- DECAP_13 DECAPx2_ASAP7_75t_L + PLACED ( 38718 3510 ) N ;
- FILLER_25 FILLER_ASAP7_75t_L + PLACED ( 38502 6750 ) N ;
- DECAP_25 DECAPx2_ASAP7_75t_L + PLACED ( 38718 6750 ) N ;
- FILLER_37 FILLER_ASAP7_75t_L + PLACED ( 38502 9990 ) N ;
- DECAP_37 DECAPx2_ASAP7_75t_L + PLACED ( 38718 9990 ) N ;
- FILLER_49 FILLER_ASAP7_75t_L + PLACED ( 38502 13230 ) N ;
- DECAP_49 DECAPx2_ASAP7_75t_L + PLACED ( 38718 13230 ) N ;
- FILLER_61 FILLER_ASAP7_75t_L + PLACED ( 38502 16470 ) N ;
- DECAP_61 DECAPx2_ASAP7_75t_L + PLACED ( 38718 16470 ) N ;
- FILLER_73 FILLER_ASAP7_75t_L + PLACED ( 38502 19710 ) N ;
- DECAP_73 DECAPx2_ASAP7_75t_L + PLACED ( 38718 19710 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 62 ;
- clk ( PIN clk ) ( u_clock_buffer A ) ;
- n_0 ( u_logic_0 QN ) ( u_logic_1 A ) ;
- n_59 ( u_logic_0 D ) ( u_logic_1 B ) ( u_logic_59 Y ) ;
- clk_buffered ( u_logic_0 CLK ) ( u_logic_5 CLK ) ( u_logic_10 CLK ) ( u_logic_15 CLK ) ( u_logic_20 CLK ) ( u_logic_25 CLK ) ( u_logic_30 CLK ) ( u_logic_35 CLK ) ( u_logic_40 CLK ) ( u_logic_45 CLK ) ( u_logic_50 CLK ) ( u_logic_55 CLK ) ( u_clock_buffer Y ) ;
- n_1 ( u_logic_1 Y ) ( u_logic_2 A ) ( u_logic_3 B ) ( u_logic_4 B ) ;
- n_2 ( u_logic_2 Y ) ( u_logic_3 A ) ( u_logic_4 A2 ) ;
- n_3 ( u_logic_3 Y ) ( u_logic_4 A1 ) ;
- n_4 ( u_logic_4 Y ) ( u_logic_5 D ) ( u_logic_6 B ) ;
- n_5 ( u_logic_5 QN ) ( u_logic_6 A ) ;
- n_6 ( u_logic_6 Y ) ( u_logic_7 A ) ;
- n_7 ( u_logic_7 Y ) ( u_logic_8 A ) ;
- n_8 ( u_logic_8 Y ) ( u_logic_9 A ) ;
- n_9 ( u_logic_9 Y ) ( u_logic_10 D ) ( u_logic_11 B ) ;
- n_10 ( u_logic_10 QN ) ( u_logic_11 A ) ;
- n_11 ( u_logic_11 Y ) ( u_logic_12 A ) ( u_logic_13 B ) ( u_logic_14 B ) ;
- n_12 ( u_logic_12 Y ) ( u_logic_13 A ) ( u_logic_14 A2 ) ;
- n_13 ( u_logic_13 Y ) ( u_logic_14 A1 ) ;
- n_14 ( u_logic_14 Y ) ( u_logic_15 D ) ( u_logic_16 B ) ;
- n_15 ( u_logic_15 QN ) ( u_logic_16 A ) ;
- n_16 ( u_logic_16 Y ) ( u_logic_17 A ) ;
- n_17 ( u_logic_17 Y ) ( u_logic_18 A ) ;
- n_18 ( u_logic_18 Y ) ( u_logic_19 A ) ;
- n_19 ( u_logic_19 Y ) ( u_logic_20 D ) ( u_logic_21 B ) ;
- n_20 ( u_logic_20 QN ) ( u_logic_21 A ) ;
- n_21 ( u_logic_21 Y ) ( u_logic_22 A ) ( u_logic_23 B ) ( u_logic_24 B ) ;
- n_22 ( u_logic_22 Y ) ( u_logic_23 A ) ( u_logic_24 A2 ) ;
- n_23 ( u_logic_23 Y ) ( u_logic_24 A1 ) ;
- n_24 ( u_logic_24 Y ) ( u_logic_25 D ) ( u_logic_26 B ) ;
- n_25 ( u_logic_25 QN ) ( u_logic_26 A ) ;
- n_26 ( u_logic_26 Y ) ( u_logic_27 A ) ;
- n_27 ( u_logic_27 Y ) ( u_logic_28 A ) ;
- n_28 ( u_logic_28 Y ) ( u_logic_29 A ) ;
- n_29 ( u_logic_29 Y ) ( u_logic_30 D ) ( u_logic_31 B ) ;
- n_30 ( u_logic_30 QN ) ( u_logic_31 A ) ;
- n_31 ( u_logic_31 Y ) ( u_logic_32 A ) ( u_logic_34 B ) ;
- n_32 ( u_logic_32 Y ) ( u_logic_34 A2 ) ;
- n_33 ( u_logic_33 L ) ( u_logic_34 A1 ) ;
- n_34 ( u_logic_34 Y ) ( u_logic_35 D ) ( u_logic_36 B ) ;
- n_35 ( u_logic_35 QN ) ( u_logic_36 A ) ;
- n_36 ( u_logic_36 Y ) ( u_logic_37 A ) ;
- n_37 ( u_logic_37 Y ) ( u_logic_38 A ) ;
- n_38 ( u_logic_38 Y ) ( u_logic_39 A ) ;
- n_39 ( u_logic_39 Y ) ( u_logic_40 D ) ( u_logic_41 B ) ;
- n_40 ( u_logic_40 QN ) ( u_logic_41 A ) ;
- n_41 ( u_logic_41 Y ) ( u_logic_42 A ) ( u_logic_43 B ) ( u_logic_44 B ) ;
- n_42 ( u_logic_42 Y ) ( u_logic_43 A ) ( u_logic_44 A2 ) ;
- n_43 ( u_logic_43 Y ) ( u_logic_44 A1 ) ;
- n_44 ( u_logic_44 Y ) ( u_logic_45 D ) ( u_logic_46 B ) ;
- n_45 ( u_logic_45 QN ) ( u_logic_46 A ) ;
- n_46 ( u_logic_46 Y ) ( u_logic_47 A ) ;
- n_47 ( u_logic_47 Y ) ( u_logic_48 A ) ;
- n_48 ( u_logic_48 Y ) ( u_logic_49 A ) ;
- n_49 ( u_logic_49 Y ) ( u_logic_50 D ) ( u_logic_51 B ) ;
- n_50 ( u_logic_50 QN ) ( u_logic_51 A ) ;
- n_51 ( u_logic_51 Y ) ( u_logic_52 A ) ( u_logic_53 B ) ( u_logic_54 B ) ;
- n_52 ( u_logic_52 Y ) ( u_logic_53 A ) ( u_logic_54 A2 ) ;
- n_53 ( u_logic_53 Y ) ( u_logic_54 A1 ) ;
- n_54 ( u_logic_54 Y ) ( u_logic_55 D ) ( u_logic_56 B ) ;
- n_55 ( u_logic_55 QN ) ( u_logic_56 A ) ;
- n_56 ( u_logic_56 Y ) ( u_logic_57 A ) ;
- n_57 ( u_logic_57 Y ) ( u_logic_58 A ) ;
- n_58 ( u_logic_58 Y ) ( u_logic_59 A ) ;
END NETS
END DESIGN
