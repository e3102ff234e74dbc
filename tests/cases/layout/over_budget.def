VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN over_budget ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 2160 ) ;
ROW row0 coresite 0 0 N DO 40 BY 1 STEP 54 0 ;
ROW row1 coresite 0 270 FS DO 40 BY 1 STEP 54 0 ;
ROW row2 coresite 0 540 N DO 40 BY 1 STEP 54 0 ;
ROW row3 coresite 0 810 FS DO 40 BY 1 STEP 54 0 ;
ROW row4 coresite 0 1080 N DO 40 BY 1 STEP 54 0 ;
ROW row5 coresite 0 1350 FS DO 40 BY 1 STEP 54 0 ;
ROW row6 coresite 0 1620 N DO 40 BY 1 STEP 54 0 ;
ROW row7 coresite 0 1890 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
  - hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
  - hold2 BUFx2_ASAP7_75t_R + PLACED ( 324 0 ) N ;
  - u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 648 0 ) N ;
  - u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 810 0 ) N ;
  - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
  - fill0 FILLER_ASAP7_75t_SL + PLACED ( 108 270 ) FS ;
  - u_ram tiny_ram + FIXED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
