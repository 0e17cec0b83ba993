VERSION 5.8 ;
DESIGN sample_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 2 ;
    - u_memory fakeregfile_64x64 + FIXED ( 10000 10000 ) N ;
    - u_block sample_block + FIXED ( 100000 0 ) N ;
END COMPONENTS
END DESIGN
