VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2000 2000 N DO 1037 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2000 57730 FS DO 1037 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_banks.g_payload\[0\].u_sram.u_ram fakeregfile_64x64 + FIXED ( 5000 25000 ) N + HALO 1080 1080 1080 1080 ;
    - u_banks.g_payload\[1\].u_sram.u_ram fakeregfile_64x64 + FIXED ( 20000 25000 ) N ;
    - u_retire.slot_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 30000 10000 ) N ;
    - u_ring.node_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 40000 10000 ) N ;
    - u_banks.read_buffer INVx1_ASAP7_75t_R + PLACED ( 4500 26000 ) N ;
END COMPONENTS
PINS 8 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -144 -16 ) ( 144 16 )
        + FIXED ( 144 30000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + FIXED ( 144 31440 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + FIXED ( 144 5000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + FIXED ( 144 4040 ) N ;
    - disp_valid + NET disp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 18 )
        + PLACED ( 10000 18 ) N ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -144 -16 ) ( 144 16 )
        + FIXED ( 59856 20000 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -144 -20 ) ( 144 20 )
        + PLACED ( 59856 22000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -28000 ) ( 800 28000 )
        + PLACED ( 10000 30000 ) N ;
END PINS
SPECIALNETS 3 ;
    - VDD ( * VDD )
      + ROUTED M8 1600 + SHAPE STRIPE ( 2000 10000 ) ( 58000 10000 )
      NEW M9 1600 + SHAPE STRIPE ( 10000 2000 ) ( 10000 58000 )
      + USE POWER ;
    - VSS ( * VSS )
      + ROUTED M8 1600 + SHAPE STRIPE ( 2000 20800 ) ( 58000 20800 )
      + USE GROUND ;
    - scan_en ( PIN scan_en )
      + ROUTED M9 100 ( 30000 2000 ) ( 30000 58000 )
      + USE SIGNAL ;
END SPECIALNETS
NETS 8 ;
    - clk_core ( PIN clk_core ) ( u_retire.slot_reg\[0\] CLK ) + USE CLOCK ;
    - clk_ring ( PIN clk_ring ) ( u_ring.node_reg\[0\] CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_retire.slot_reg\[0\] SE ) ( u_ring.node_reg\[0\] SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_retire.slot_reg\[0\] SI ) + USE SIGNAL ;
    - slot_state ( u_retire.slot_reg\[0\] QN ) ( u_ring.node_reg\[0\] SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_ring.node_reg\[0\] QN ) + USE SIGNAL ;
    - disp_valid ( PIN disp_valid ) ( u_retire.slot_reg\[0\] D ) + USE SIGNAL ;
    - ring_in_valid ( PIN ring_in_valid ) ( u_ring.node_reg\[0\] D ) ( u_banks.read_buffer A ) + USE SIGNAL ;
END NETS
END DESIGN
