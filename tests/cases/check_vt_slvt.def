VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 4590 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - u_inverter INVx1_ASAP7_75t_L + PLACED ( 2268 2160 ) N ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 2430 2160 ) N ;
    - u_nand NAND2x1_ASAP7_75t_SL + PLACED ( 3780 2160 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 4104 2160 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 4212 2160 ) N ;
    - FILLER_2 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 4266 2160 ) N ;
END COMPONENTS
END DESIGN
