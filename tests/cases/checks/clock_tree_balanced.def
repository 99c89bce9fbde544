VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - fa DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - fb DFFHQNx1_ASAP7_75t_R + PLACED ( 15000 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 42 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 8000 42 ) N ;
    - q_a + NET q_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12000 42 ) N ;
    - q_b + NET q_b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 14000 42 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( fa CLK ) ( fb CLK ) + USE CLOCK ;
    - d_in ( PIN d_in ) ( fa D ) ( fb D ) + USE SIGNAL ;
    - q_a ( fa QN ) ( PIN q_a ) + USE SIGNAL ;
    - q_b ( fb QN ) ( PIN q_b ) + USE SIGNAL ;
END NETS
END DESIGN
