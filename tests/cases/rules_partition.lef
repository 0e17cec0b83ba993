# A small partition as its hand-off abstract shows it: M1 to M6 closed, except for its reserved
# M6 tracks at y 0.528, 1.040, 1.552 and 2.064 um, which stay open.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rules_partition
  FOREIGN rules_partition 0 0 ;
  CLASS BLOCK ;
  SIZE 4.32 BY 2.16 ;
  OBS
    LAYER M1 ;
     RECT  0 0 4.32 2.16 ;
    LAYER M2 ;
     RECT  0 0 4.32 2.16 ;
    LAYER M3 ;
     RECT  0 0 4.32 2.16 ;
    LAYER M4 ;
     RECT  0 0 4.32 2.16 ;
    LAYER M5 ;
     RECT  0 0 4.32 2.16 ;
    LAYER M6 ;
     RECT  0.000 0.000 4.320 0.480 ;
     RECT  0.000 0.576 4.320 0.992 ;
     RECT  0.000 1.088 4.320 1.504 ;
     RECT  0.000 1.600 4.320 2.016 ;
     RECT  0.000 2.112 4.320 2.160 ;
  END
END rules_partition

END LIBRARY
