VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - u_retire.head_sel NAND2x1_ASAP7_75t_SL + PLACED ( 1188 1080 ) N ;
    - u_retire.head_next AOI22x1_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
    - u_retire.count_sum NAND2x1_ASAP7_75t_R + PLACED ( 2052 1080 ) N ;
    - u_retire.count_carry AOI22x1_ASAP7_75t_L + PLACED ( 2376 1080 ) N ;
    - u_retire.slot_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 2916 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 17280 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 4266 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 4374 1080 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 4482 1080 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 4590 1080 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_L + PLACED ( 4698 1080 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_L + PLACED ( 4806 1080 ) N ;
    - FILLER_6 FILLERxp5_ASAP7_75t_R + PLACED ( 4914 1080 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_SL + PLACED ( 5022 1080 ) N ;
    - DECAP_1 DECAPx1_ASAP7_75t_SL + PLACED ( 5238 1080 ) N ;
END COMPONENTS
END DESIGN
