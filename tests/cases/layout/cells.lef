VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MANUFACTURINGGRID 0.001 ;

LAYER M1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
END M1

SITE coresite
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END coresite

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
  SITE coresite ;
END BUFx2_ASAP7_75t_R

MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  SITE coresite ;
END INVx1_ASAP7_75t_SL

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
  SITE coresite ;
END TAPCELL_ASAP7_75t_R

MACRO FILLER_ASAP7_75t_SL
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.27 ;
  SITE coresite ;
END FILLER_ASAP7_75t_SL

MACRO tiny_ram
  CLASS BLOCK ;
  SIZE 1.08 BY 1.08 ;
END tiny_ram

END LIBRARY
