VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 2160 ) ;
ROW ROW_1 asap7sc7p5t 1080 540 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 810 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 1350 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 540 ) FS ;
    - u_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 2376 540 ) FS ;
    - u_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 3672 540 ) FS ;
    - u_flop3 SDFHx1_ASAP7_75t_L + PLACED ( 1080 810 ) N ;
    - u_flop4 SDFHx1_ASAP7_75t_L + PLACED ( 2376 810 ) N ;
    - u_flop5 SDFHx1_ASAP7_75t_L + PLACED ( 3672 810 ) N ;
    - u_flop6 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) FS ;
    - u_flop7 SDFHx1_ASAP7_75t_L + PLACED ( 2376 1080 ) FS ;
    - u_flop8 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
    - u_flop9 SDFHx1_ASAP7_75t_L + PLACED ( 2376 1350 ) N ;
    - u_fill0 FILLERxp5_ASAP7_75t_L + PLACED ( 3672 1350 ) N ;
END COMPONENTS
END DESIGN
