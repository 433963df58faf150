VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 14040 34560 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 1080 33210 FS DO 220 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_banks.g_payload\[0\].u_sram.u_ram fakeregfile_64x64 + FIXED ( 1080 2160 ) N + HALO 1080 1080 1080 1080 ;
    - u_retire.slot_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 10692 1080 ) N ;
    - u_retire.slot_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 10692 1350 ) FS ;
    - u_retire.count_sum NAND2x1_ASAP7_75t_R + PLACED ( 12096 1080 ) N ;
    - u_retire.count_carry AOI22x1_ASAP7_75t_L + PLACED ( 12096 1350 ) FS ;
    - u_retire.tie TIELOx1_ASAP7_75t_R + PLACED ( 12474 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 10584 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 10584 1350 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 12690 1080 ) N ;
END COMPONENTS
END DESIGN
