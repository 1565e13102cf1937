VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
- inv_0 INVx2_ASAP7_75t_SL + PLACED ( 432 0 ) N ;
- inv_1 INVx2_ASAP7_75t_SL + PLACED ( 864 0 ) N ;
- inv_2 INVx2_ASAP7_75t_L + PLACED ( 1296 0 ) N ;
- inv_3 INVx2_ASAP7_75t_R + PLACED ( 1728 0 ) N ;
END COMPONENTS
END DESIGN
