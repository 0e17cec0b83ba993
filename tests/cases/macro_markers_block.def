VERSION 5.8 ;
DESIGN sample_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 50000 ) ;
COMPONENTS 1 ;
    - u_memory fakeregfile_64x64 + FIXED ( 5000 5000 ) N ;
END COMPONENTS
END DESIGN
