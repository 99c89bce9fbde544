VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - fa DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - fb DFFHQNx1_ASAP7_75t_R + PLACED ( 15000 1080 ) N ;
    - clock_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 6000 1350 ) FS ;
    - clock_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 7080 1350 ) FS ;
    - clock_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 8160 1350 ) FS ;
    - clock_buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 9240 1350 ) FS ;
    - clock_buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 10320 1350 ) FS ;
    - clock_buffer_5 BUFx2_ASAP7_75t_R + PLACED ( 11400 1350 ) FS ;
    - clock_buffer_6 BUFx2_ASAP7_75t_R + PLACED ( 12480 1350 ) FS ;
    - clock_buffer_7 BUFx2_ASAP7_75t_R + PLACED ( 13560 1350 ) FS ;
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
NETS 12 ;
    - clk ( PIN clk ) ( fa CLK ) ( clock_buffer_0 A ) + USE CLOCK ;
    - clock_0 ( clock_buffer_0 Y ) ( clock_buffer_1 A ) + USE CLOCK ;
    - clock_1 ( clock_buffer_1 Y ) ( clock_buffer_2 A ) + USE CLOCK ;
    - clock_2 ( clock_buffer_2 Y ) ( clock_buffer_3 A ) + USE CLOCK ;
    - clock_3 ( clock_buffer_3 Y ) ( clock_buffer_4 A ) + USE CLOCK ;
    - clock_4 ( clock_buffer_4 Y ) ( clock_buffer_5 A ) + USE CLOCK ;
    - clock_5 ( clock_buffer_5 Y ) ( clock_buffer_6 A ) + USE CLOCK ;
    - clock_6 ( clock_buffer_6 Y ) ( clock_buffer_7 A ) + USE CLOCK ;
    - clock_7 ( clock_buffer_7 Y ) ( fb CLK ) + USE CLOCK ;
    - d_in ( PIN d_in ) ( fa D ) ( fb D ) + USE SIGNAL ;
    - q_a ( fa QN ) ( PIN q_a ) + USE SIGNAL ;
    - q_b ( fb QN ) ( PIN q_b ) + USE SIGNAL ;
END NETS
END DESIGN
