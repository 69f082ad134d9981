VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 2 ;
    - u_ram ram + FIXED ( 10000 20000 ) FN ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 5000 3000 ) N ;
END COMPONENTS
END DESIGN
