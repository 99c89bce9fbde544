VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 459702 93690 ) ;
COMPONENTS 2 ;
    - u_line_store.u_ram_l0_p0.u_macro fakeram7_256x256 + FIXED ( 34938 8592 ) FN ;
    - u_line_store.u_ram_l0_p1.u_macro fakeram7_256x256 + FIXED ( 104328 8592 ) N ;
END COMPONENTS
END DESIGN
