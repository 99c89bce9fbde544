VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
COMPONENTS 7 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
    - u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - u_core.fa DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u_core.fb DFFHQNx1_ASAP7_75t_R + PLACED ( 15000 1080 ) N ;
    - _001_ INVx1_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 22000 1080 ) N ;
    - u_ram.u_macro fakeram_256x64 + FIXED ( 2000 5000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 42 ) N ;
    - en + NET en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 11000 42 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 8000 42 ) N ;
    - q_a + NET q_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 24000 42 ) N ;
    - q_b + NET q_b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26000 42 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clk_root ( clkbuf_0_clk Y ) ( u_gate.u_icg CLK ) ( u_core.fa CLK ) ( u_ram.u_macro clk ) + USE CLOCK ;
    - gated ( u_gate.u_icg GCLK ) ( u_core.fb CLK ) + USE CLOCK ;
    - en ( PIN en ) ( u_gate.u_icg ENA ) + USE SIGNAL ;
    - d_in ( PIN d_in ) ( u_core.fa D ) + USE SIGNAL ;
    - held ( u_core.fa QN ) ( _001_ A ) ( hold1 A ) + USE SIGNAL ;
    - flipped ( _001_ Y ) ( u_core.fb D ) + USE SIGNAL ;
    - q_a ( hold1 Y ) ( PIN q_a ) + USE SIGNAL ;
    - q_b ( u_core.fb QN ) ( PIN q_b ) + USE SIGNAL ;
END NETS
END DESIGN
