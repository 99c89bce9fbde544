# TIEHIx1_ASAP7_75t_SL with its output as an INOUT pin, for scripts/check_spares.py
MACRO TIEHIx1_ASAP7_75t_SL
  CLASS CORE TIEHIGH ;
  SIZE 0.162 BY 0.27 ;
  PIN H
    DIRECTION INOUT ;
    USE SIGNAL ;
  END H
END TIEHIx1_ASAP7_75t_SL
