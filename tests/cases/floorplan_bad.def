VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_table/u_tag_way0/u_ram fakeram7_256x34 + FIXED ( 2160 2160 ) S ;
    - u_table/u_tag_way1/u_ram fakeram7_256x34 + FIXED ( 12000 2160 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 11200 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 40000 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 )
      + FIXED ( 5000 39958 ) N ;
    - miss0_valid + NET miss0_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 )
      + FIXED ( 59958 20000 ) N ;
    - fault_valid + NET fault_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M9 ( -42 -12 ) ( 42 12 )
      + FIXED ( 59958 10000 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( flop_a CLK ) + USE SIGNAL ;
    - scan_in[0] ( flop_a SI ) + USE SIGNAL ;
END NETS
END DESIGN
