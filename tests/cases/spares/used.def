# The good layout with spare_g01_nand2_1 used by a change: its inputs left the tie-low for d_in and q, and it
# drives a logic input
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2900 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2900 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 2900 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 2900 BY 1 STEP 54 0 ;
COMPONENTS 56 ;
    - spare_g01_inv_1 INVx2_ASAP7_75t_R + PLACED ( 15120 1080 ) N ;
    - spare_g01_inv_2 INVx2_ASAP7_75t_SL + PLACED ( 16470 1080 ) N ;
    - spare_g01_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 17820 1080 ) N ;
    - spare_g01_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 19170 1080 ) N ;
    - spare_g01_nand2_2 NAND2x1_ASAP7_75t_SL + PLACED ( 20520 1080 ) N ;
    - spare_g01_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 21870 1080 ) N ;
    - spare_g01_nor2_2 NOR2x1_ASAP7_75t_SL + PLACED ( 23220 1080 ) N ;
    - spare_g01_and2_1 AND2x2_ASAP7_75t_R + PLACED ( 24570 1080 ) N ;
    - spare_g01_or2_1 OR2x2_ASAP7_75t_R + PLACED ( 15120 1350 ) FS ;
    - spare_g01_aoi22_1 AOI22x1_ASAP7_75t_R + PLACED ( 16470 1350 ) FS ;
    - spare_g01_oai22_1 OAI22x1_ASAP7_75t_R + PLACED ( 17820 1350 ) FS ;
    - spare_g01_xor2_1 XOR2x1_ASAP7_75t_R + PLACED ( 19170 1350 ) FS ;
    - spare_g01_sdfh_1 SDFHx1_ASAP7_75t_R + PLACED ( 20520 1350 ) FS ;
    - spare_g01_sdfh_2 SDFHx1_ASAP7_75t_R + PLACED ( 21870 1350 ) FS ;
    - spare_g01_tielo_1 TIELOx1_ASAP7_75t_R + PLACED ( 23220 1350 ) FS ;
    - spare_g01_tiehi_1 TIEHIx1_ASAP7_75t_R + PLACED ( 24570 1350 ) FS ;
    - spare_g02_inv_1 INVx2_ASAP7_75t_L + PLACED ( 55080 1080 ) N ;
    - spare_g02_inv_2 INVx2_ASAP7_75t_SL + PLACED ( 56430 1080 ) N ;
    - spare_g02_buf_1 BUFx2_ASAP7_75t_L + PLACED ( 57780 1080 ) N ;
    - spare_g02_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 59130 1080 ) N ;
    - spare_g02_nand2_2 NAND2x1_ASAP7_75t_SL + PLACED ( 60480 1080 ) N ;
    - spare_g02_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 61830 1080 ) N ;
    - spare_g02_nor2_2 NOR2x1_ASAP7_75t_SL + PLACED ( 63180 1080 ) N ;
    - spare_g02_and2_1 AND2x2_ASAP7_75t_L + PLACED ( 64530 1080 ) N ;
    - spare_g02_or2_1 OR2x2_ASAP7_75t_L + PLACED ( 55080 1350 ) FS ;
    - spare_g02_aoi22_1 AOI22x1_ASAP7_75t_L + PLACED ( 56430 1350 ) FS ;
    - spare_g02_oai22_1 OAI22x1_ASAP7_75t_L + PLACED ( 57780 1350 ) FS ;
    - spare_g02_xor2_1 XOR2x1_ASAP7_75t_L + PLACED ( 59130 1350 ) FS ;
    - spare_g02_sdfh_1 SDFHx1_ASAP7_75t_L + PLACED ( 60480 1350 ) FS ;
    - spare_g02_sdfh_2 SDFHx1_ASAP7_75t_L + PLACED ( 61830 1350 ) FS ;
    - spare_g02_tielo_1 TIELOx1_ASAP7_75t_L + PLACED ( 63180 1350 ) FS ;
    - spare_g02_tiehi_1 TIEHIx1_ASAP7_75t_L + PLACED ( 64530 1350 ) FS ;
    - spare_g03_inv_1 INVx2_ASAP7_75t_SL + PLACED ( 95040 1080 ) N ;
    - spare_g03_inv_2 INVx2_ASAP7_75t_SL + PLACED ( 96390 1080 ) N ;
    - spare_g03_buf_1 BUFx2_ASAP7_75t_SL + PLACED ( 97740 1080 ) N ;
    - spare_g03_nand2_1 NAND2x1_ASAP7_75t_SL + PLACED ( 99090 1080 ) N ;
    - spare_g03_nand2_2 NAND2x1_ASAP7_75t_SL + PLACED ( 100440 1080 ) N ;
    - spare_g03_nor2_1 NOR2x1_ASAP7_75t_SL + PLACED ( 101790 1080 ) N ;
    - spare_g03_nor2_2 NOR2x1_ASAP7_75t_SL + PLACED ( 103140 1080 ) N ;
    - spare_g03_and2_1 AND2x2_ASAP7_75t_SL + PLACED ( 104490 1080 ) N ;
    - spare_g03_or2_1 OR2x2_ASAP7_75t_SL + PLACED ( 95040 1350 ) FS ;
    - spare_g03_aoi22_1 AOI22x1_ASAP7_75t_SL + PLACED ( 96390 1350 ) FS ;
    - spare_g03_oai22_1 OAI22x1_ASAP7_75t_SL + PLACED ( 97740 1350 ) FS ;
    - spare_g03_xor2_1 XOR2x1_ASAP7_75t_SL + PLACED ( 99090 1350 ) FS ;
    - spare_g03_sdfh_1 SDFHx1_ASAP7_75t_SL + PLACED ( 100440 1350 ) FS ;
    - spare_g03_sdfh_2 SDFHx1_ASAP7_75t_SL + PLACED ( 101790 1350 ) FS ;
    - spare_g03_tielo_1 TIELOx1_ASAP7_75t_SL + PLACED ( 103140 1350 ) FS ;
    - spare_g03_tiehi_1 TIEHIx1_ASAP7_75t_SL + PLACED ( 104490 1350 ) FS ;
    - u_core.state_reg SDFHx1_ASAP7_75t_R + PLACED ( 30240 1620 ) N ;
    - u_core.inv INVx1_ASAP7_75t_R + PLACED ( 40176 1620 ) N ;
    - u_core.nand NAND2xp33_ASAP7_75t_L + PLACED ( 80136 1890 ) FS ;
    - u_core.buf BUFx2_ASAP7_75t_SL + PLACED ( 120096 1620 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 154980 1080 ) N ;
    - FILLER_0 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 145044 1620 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 150012 1350 ) FS ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30000 42 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 32000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 34000 42 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 36000 42 ) N ;
    - scan_out + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 38000 42 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40000 42 ) N ;
    - y_b + NET y_b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 120000 42 ) N ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( u_core.state_reg CLK ) + USE CLOCK ;
    - d_in ( PIN d_in ) ( u_core.state_reg D ) ( u_core.nand A ) ( u_core.nand B ) ( spare_g01_nand2_1 A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_core.state_reg SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_core.state_reg SI ) + USE SIGNAL ;
    - q ( u_core.state_reg QN ) ( u_core.inv A ) ( PIN scan_out ) ( spare_g01_nand2_1 B ) + USE SIGNAL ;
    - y ( u_core.inv Y ) ( PIN y ) + USE SIGNAL ;
    - n_nand ( u_core.nand Y ) + USE SIGNAL ;
    - eco_fix ( spare_g01_nand2_1 Y ) ( u_core.buf A ) + USE SIGNAL ;
    - y_b ( u_core.buf Y ) ( PIN y_b ) + USE SIGNAL ;
    - spare_g01_low ( spare_g01_tielo_1 L ) ( spare_g01_inv_1 A ) ( spare_g01_inv_2 A ) ( spare_g01_buf_1 A )
      ( spare_g01_nand2_2 A ) ( spare_g01_nand2_2 B )
      ( spare_g01_nor2_1 A ) ( spare_g01_nor2_1 B ) ( spare_g01_nor2_2 A ) ( spare_g01_nor2_2 B )
      ( spare_g01_and2_1 A ) ( spare_g01_and2_1 B ) ( spare_g01_or2_1 A ) ( spare_g01_or2_1 B )
      ( spare_g01_aoi22_1 A1 ) ( spare_g01_aoi22_1 A2 ) ( spare_g01_aoi22_1 B1 ) ( spare_g01_aoi22_1 B2 )
      ( spare_g01_oai22_1 A1 ) ( spare_g01_oai22_1 A2 ) ( spare_g01_oai22_1 B1 ) ( spare_g01_oai22_1 B2 )
      ( spare_g01_xor2_1 A ) ( spare_g01_xor2_1 B )
      ( spare_g01_sdfh_1 CLK ) ( spare_g01_sdfh_1 D ) ( spare_g01_sdfh_1 SE ) ( spare_g01_sdfh_1 SI )
      ( spare_g01_sdfh_2 CLK ) ( spare_g01_sdfh_2 D ) ( spare_g01_sdfh_2 SE ) ( spare_g01_sdfh_2 SI )
      + USE SIGNAL ;
    - spare_g02_low ( spare_g02_tielo_1 L ) ( spare_g02_inv_1 A ) ( spare_g02_inv_2 A ) ( spare_g02_buf_1 A )
      ( spare_g02_nand2_1 A ) ( spare_g02_nand2_1 B ) ( spare_g02_nand2_2 A ) ( spare_g02_nand2_2 B )
      ( spare_g02_nor2_1 A ) ( spare_g02_nor2_1 B ) ( spare_g02_nor2_2 A ) ( spare_g02_nor2_2 B )
      ( spare_g02_and2_1 A ) ( spare_g02_and2_1 B ) ( spare_g02_or2_1 A ) ( spare_g02_or2_1 B )
      ( spare_g02_aoi22_1 A1 ) ( spare_g02_aoi22_1 A2 ) ( spare_g02_aoi22_1 B1 ) ( spare_g02_aoi22_1 B2 )
      ( spare_g02_oai22_1 A1 ) ( spare_g02_oai22_1 A2 ) ( spare_g02_oai22_1 B1 ) ( spare_g02_oai22_1 B2 )
      ( spare_g02_xor2_1 A ) ( spare_g02_xor2_1 B )
      ( spare_g02_sdfh_1 CLK ) ( spare_g02_sdfh_1 D ) ( spare_g02_sdfh_1 SE ) ( spare_g02_sdfh_1 SI )
      ( spare_g02_sdfh_2 CLK ) ( spare_g02_sdfh_2 D ) ( spare_g02_sdfh_2 SE ) ( spare_g02_sdfh_2 SI )
      + USE SIGNAL ;
    - spare_g03_low ( spare_g03_tielo_1 L ) ( spare_g03_inv_1 A ) ( spare_g03_inv_2 A ) ( spare_g03_buf_1 A )
      ( spare_g03_nand2_1 A ) ( spare_g03_nand2_1 B ) ( spare_g03_nand2_2 A ) ( spare_g03_nand2_2 B )
      ( spare_g03_nor2_1 A ) ( spare_g03_nor2_1 B ) ( spare_g03_nor2_2 A ) ( spare_g03_nor2_2 B )
      ( spare_g03_and2_1 A ) ( spare_g03_and2_1 B ) ( spare_g03_or2_1 A ) ( spare_g03_or2_1 B )
      ( spare_g03_aoi22_1 A1 ) ( spare_g03_aoi22_1 A2 ) ( spare_g03_aoi22_1 B1 ) ( spare_g03_aoi22_1 B2 )
      ( spare_g03_oai22_1 A1 ) ( spare_g03_oai22_1 A2 ) ( spare_g03_oai22_1 B1 ) ( spare_g03_oai22_1 B2 )
      ( spare_g03_xor2_1 A ) ( spare_g03_xor2_1 B )
      ( spare_g03_sdfh_1 CLK ) ( spare_g03_sdfh_1 D ) ( spare_g03_sdfh_1 SE ) ( spare_g03_sdfh_1 SI )
      ( spare_g03_sdfh_2 CLK ) ( spare_g03_sdfh_2 D ) ( spare_g03_sdfh_2 SE ) ( spare_g03_sdfh_2 SI )
      + USE SIGNAL ;
    - spare_g01_high ( spare_g01_tiehi_1 H ) + USE SIGNAL ;
    - spare_g02_high ( spare_g02_tiehi_1 H ) + USE SIGNAL ;
END NETS
END DESIGN
