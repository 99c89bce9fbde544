VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 2 ;
    - u_line_store.u_ram_l0_b0_p0.u_macro fakeram_256x64 + FIXED ( 1080 1080 ) FN ;
    - u_line_store.u_ram_l0_b0_p1.u_macro fakeram_256x64 + FIXED ( 30000 1080 ) N ;
END COMPONENTS
END DESIGN
