VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - g1 NAND2xp33_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - g2 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - g3 INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - tap1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - tap2 TAPCELL_ASAP7_75t_R + FIXED ( 2160 1350 ) FS ;
END COMPONENTS
END DESIGN
