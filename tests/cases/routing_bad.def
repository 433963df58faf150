VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2000 2000 N DO 481 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_ring.node_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 4968 2000 ) N ;
    - u_ring.next_inv INVx1_ASAP7_75t_R + PLACED ( 10044 2000 ) N ;
    - u_ring.sum_nand NAND2x1_ASAP7_75t_R + PLACED ( 20034 2000 ) N ;
    - clkbuf_leaf_0 BUFx4_ASAP7_75t_L + PLACED ( 2052 2000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + FIXED ( 29856 2100 ) N ;
END PINS
SPECIALNETS 3 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2000 2270 ) ( 27974 2270 )
      NEW M8 544 + SHAPE STRIPE ( 2000 10000 ) ( 27974 10000 )
      NEW M9 1600 + SHAPE STRIPE ( 10000 2000 ) ( 10000 18000 )
      NEW M3 72 + SHAPE STRIPE ( 15000 2000 ) ( 15000 18000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2000 2000 ) ( 27974 2000 )
      NEW M8 544 + SHAPE STRIPE ( 2000 15400 ) ( 27974 15400 )
      NEW M9 1600 + SHAPE STRIPE ( 20800 2000 ) ( 20800 18000 ) ;
    - scan_en ( * SE ) + USE SIGNAL
      + ROUTED M9 100 ( 25000 2000 ) ( 25000 18000 ) ;
END SPECIALNETS
NETS 4 ;
    - clk_ring ( PIN clk_ring ) ( clkbuf_leaf_0 A ) + USE CLOCK
      + ROUTED M4 ( 29856 2100 ) ( 2160 2100 )
      NEW M3 ( 2160 2100 ) ( * 2135 )
      NEW M2 ( 2160 2135 ) VIA23
      NEW M3 ( 2160 2100 ) VIA34
      NEW M1 ( 2160 2135 ) VIA12 ;
    - clknet_leaf_0 ( clkbuf_leaf_0 Y ) ( u_ring.node_reg\[0\] CLK ) + USE CLOCK
      + ROUTED M1 ( 2376 2135 ) ( 5022 2135 ) ;
    - ring_next ( u_ring.node_reg\[0\] QN ) ( u_ring.next_inv A ) + USE SIGNAL
      + ROUTED M2 ( 6210 2135 ) ( 10098 2135 )
      NEW M2 ( 6210 2135 ) RECT ( -9 -9 9 9 )
      NEW M1 ( 6210 2135 ) VIA12
      NEW M1 ( 10098 2135 ) VIA12 ;
    - ring_sum ( u_ring.next_inv Y ) ( u_ring.sum_nand A ) + USE SIGNAL
      + ROUTED M7 ( 10152 2135 ) VIA78
      NEW M8 ( 10152 2135 ) ( 20088 2135 )
      NEW M7 ( 20088 2135 ) VIA78
      NEW M1 ( 10152 2135 ) VIA12
      NEW M1 ( 20088 2135 ) VIA12
      NEW M2 ( 10152 2135 ) VIA23
      NEW M2 ( 20088 2135 ) VIA23 ;
END NETS
END DESIGN
