VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 79000 29000 ) ;
ROW ROW_0 asap7sc7p5t 2000 2000 N DO 1388 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2000 26570 FS DO 1388 BY 1 STEP 54 0 ;
COMPONENTS 34 ;
    - spare_0_0_tie TIELOx1_ASAP7_75t_R + FIXED ( 10044 10100 ) N ;
    - spare_0_0_nand2x1_0 NAND2x1_ASAP7_75t_R + FIXED ( 10260 10100 ) N ;
    - spare_0_0_nand3x1_1 NAND3x1_ASAP7_75t_R + FIXED ( 10638 10100 ) N ;
    - spare_0_0_nor2x1_2 NOR2x1_ASAP7_75t_R + FIXED ( 11286 10100 ) N ;
    - spare_0_0_nor3x1_3 NOR3x1_ASAP7_75t_R + FIXED ( 11664 10100 ) N ;
    - spare_0_0_aoi21x1_4 AOI21x1_ASAP7_75t_R + FIXED ( 12312 10100 ) N ;
    - spare_0_0_aoi22x1_5 AOI22x1_ASAP7_75t_R + FIXED ( 12798 10100 ) N ;
    - spare_0_0_oai21x1_6 OAI21x1_ASAP7_75t_R + FIXED ( 13392 10100 ) N ;
    - spare_0_0_oai22x1_7 OAI22x1_ASAP7_75t_R + FIXED ( 13878 10100 ) N ;
    - spare_0_0_ao22x1_8 AO22x1_ASAP7_75t_R + FIXED ( 14472 10100 ) N ;
    - spare_0_0_oa22x2_9 OA22x2_ASAP7_75t_R + FIXED ( 15012 10100 ) N ;
    - spare_0_0_majx2_10 MAJx2_ASAP7_75t_R + FIXED ( 15606 10100 ) N ;
    - spare_0_0_invx2_11 INVx2_ASAP7_75t_R + FIXED ( 30024 10100 ) N ;
    - spare_0_0_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 16416 10100 ) N ;
    - spare_0_0_flop_1 SDFHx1_ASAP7_75t_R + FIXED ( 17820 10100 ) N ;
    - spare_1_0_tie TIELOx1_ASAP7_75t_R + FIXED ( 35046 10100 ) N ;
    - spare_1_0_nand2x1_0 NAND2x1_ASAP7_75t_R + FIXED ( 35262 10100 ) N ;
    - spare_1_0_nand3x1_1 NAND3x1_ASAP7_75t_R + FIXED ( 35640 10100 ) N ;
    - spare_1_0_nor2x1_2 NOR2x1_ASAP7_75t_R + FIXED ( 36288 10100 ) N ;
    - spare_1_0_nor3x1_3 NOR3x1_ASAP7_75t_R + FIXED ( 36666 10100 ) N ;
    - spare_1_0_aoi21x1_4 AOI21x1_ASAP7_75t_R + FIXED ( 37314 10100 ) N ;
    - spare_1_0_aoi22x1_5 AOI22x1_ASAP7_75t_R + FIXED ( 37800 10100 ) N ;
    - spare_1_0_oai21x1_6 OAI21x1_ASAP7_75t_R + FIXED ( 38394 10100 ) N ;
    - spare_1_0_oai22x1_7 OAI22x1_ASAP7_75t_R + FIXED ( 38880 10100 ) N ;
    - spare_1_0_ao22x1_8 AO22x1_ASAP7_75t_R + FIXED ( 39474 10100 ) N ;
    - spare_1_0_oa22x2_9 OA22x2_ASAP7_75t_R + FIXED ( 40014 10100 ) N ;
    - spare_1_0_invx2_11 INVx2_ASAP7_75t_R + FIXED ( 40608 10100 ) N ;
    - spare_1_0_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 40878 10100 ) N ;
    - spare_1_0_flop_1 SDFHx1_ASAP7_75t_R + FIXED ( 42282 10100 ) N ;
    - clkbuf_root BUFx4_ASAP7_75t_R + PLACED ( 2592 13880 ) N ;
    - clkbuf_leaf_0 BUFx4_ASAP7_75t_R + PLACED ( 12204 12800 ) N ;
    - u_core.state_q SDFHx1_ASAP7_75t_R + PLACED ( 15012 12800 ) N ;
    - u_core.inv INVx1_ASAP7_75t_R + PLACED ( 17010 12800 ) N ;
    - u_core.gate ICGx1_ASAP7_75t_R + PLACED ( 40014 12800 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + FIXED ( 144 14000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + FIXED ( 144 15440 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + FIXED ( 144 5000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + FIXED ( 144 4040 ) N ;
END PINS
NETS 14 ;
    - clk_core ( PIN clk_core ) ( clkbuf_root A ) + USE CLOCK ;
    - clknet_root ( clkbuf_root Y ) ( clkbuf_leaf_0 A ) ( u_core.gate CLK ) + USE CLOCK ;
    - clknet_leaf_0 ( clkbuf_leaf_0 Y ) ( u_core.state_q CLK ) ( spare_0_0_flop_0 CLK ) ( spare_0_0_flop_1 CLK ) ( spare_1_0_flop_0 CLK ) + USE CLOCK ;
    - gated_clk ( u_core.gate GCLK ) ( spare_1_0_flop_1 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_core.state_q SE ) ( u_core.gate SE ) ( spare_0_0_flop_0 SE ) ( spare_1_0_flop_0 SE ) ( spare_1_0_flop_1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core.state_q SI ) + USE SIGNAL ;
    - state_n ( u_core.state_q QN ) ( u_core.inv A ) ( spare_0_0_flop_0 SI ) + USE SIGNAL ;
    - enable ( u_core.inv Y ) ( u_core.state_q D ) ( u_core.gate ENA ) ( spare_1_0_nand2x1_0 B ) + USE SIGNAL ;
    - spare_0_0_flop_0_scan_out ( spare_0_0_flop_0 QN ) ( spare_0_0_flop_1 SI ) + USE SIGNAL ;
    - spare_0_0_flop_1_scan_out ( spare_0_0_flop_1 QN ) ( spare_1_0_flop_0 SI ) + USE SIGNAL ;
    - spare_1_0_flop_0_scan_out ( spare_1_0_flop_0 QN ) ( spare_1_0_flop_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_1_0_flop_1 QN ) + USE SIGNAL ;
    - spare_0_0_tie_low ( spare_0_0_tie L ) ( spare_0_0_nand2x1_0 A ) ( spare_0_0_nand2x1_0 B ) ( spare_0_0_nand3x1_1 A ) ( spare_0_0_nand3x1_1 B ) ( spare_0_0_nand3x1_1 C ) ( spare_0_0_nor2x1_2 A ) ( spare_0_0_nor2x1_2 B ) ( spare_0_0_nor3x1_3 A ) ( spare_0_0_nor3x1_3 B ) ( spare_0_0_nor3x1_3 C ) ( spare_0_0_aoi21x1_4 A1 ) ( spare_0_0_aoi21x1_4 A2 ) ( spare_0_0_aoi21x1_4 B ) ( spare_0_0_aoi22x1_5 A1 ) ( spare_0_0_aoi22x1_5 A2 ) ( spare_0_0_aoi22x1_5 B1 ) ( spare_0_0_aoi22x1_5 B2 ) ( spare_0_0_oai21x1_6 A1 ) ( spare_0_0_oai21x1_6 A2 ) ( spare_0_0_oai21x1_6 B ) ( spare_0_0_oai22x1_7 A1 ) ( spare_0_0_oai22x1_7 A2 ) ( spare_0_0_oai22x1_7 B1 ) ( spare_0_0_oai22x1_7 B2 ) ( spare_0_0_ao22x1_8 A1 ) ( spare_0_0_ao22x1_8 A2 ) ( spare_0_0_ao22x1_8 B1 ) ( spare_0_0_ao22x1_8 B2 ) ( spare_0_0_oa22x2_9 A1 ) ( spare_0_0_oa22x2_9 A2 ) ( spare_0_0_oa22x2_9 B1 ) ( spare_0_0_oa22x2_9 B2 ) ( spare_0_0_majx2_10 A ) ( spare_0_0_majx2_10 B ) ( spare_0_0_majx2_10 C ) ( spare_0_0_invx2_11 A ) ( spare_0_0_flop_0 D ) ( spare_0_0_flop_1 D ) ( spare_0_0_flop_1 SE ) + USE SIGNAL ;
    - spare_1_0_tie_low ( spare_1_0_tie L ) ( spare_1_0_nand2x1_0 A ) ( spare_1_0_nand3x1_1 A ) ( spare_1_0_nand3x1_1 B ) ( spare_1_0_nand3x1_1 C ) ( spare_1_0_nor2x1_2 A ) ( spare_1_0_nor2x1_2 B ) ( spare_1_0_nor3x1_3 A ) ( spare_1_0_nor3x1_3 B ) ( spare_1_0_nor3x1_3 C ) ( spare_1_0_aoi21x1_4 A1 ) ( spare_1_0_aoi21x1_4 A2 ) ( spare_1_0_aoi21x1_4 B ) ( spare_1_0_aoi22x1_5 A1 ) ( spare_1_0_aoi22x1_5 A2 ) ( spare_1_0_aoi22x1_5 B1 ) ( spare_1_0_aoi22x1_5 B2 ) ( spare_1_0_oai21x1_6 A1 ) ( spare_1_0_oai21x1_6 A2 ) ( spare_1_0_oai21x1_6 B ) ( spare_1_0_oai22x1_7 A1 ) ( spare_1_0_oai22x1_7 A2 ) ( spare_1_0_oai22x1_7 B1 ) ( spare_1_0_oai22x1_7 B2 ) ( spare_1_0_ao22x1_8 A1 ) ( spare_1_0_ao22x1_8 A2 ) ( spare_1_0_ao22x1_8 B1 ) ( spare_1_0_ao22x1_8 B2 ) ( spare_1_0_oa22x2_9 A1 ) ( spare_1_0_oa22x2_9 A2 ) ( spare_1_0_oa22x2_9 B1 ) ( spare_1_0_oa22x2_9 B2 ) ( spare_1_0_invx2_11 A ) ( spare_1_0_flop_0 D ) ( spare_1_0_flop_1 D ) + USE SIGNAL ;
END NETS
END DESIGN
