# DESIGN
set design rob
set thread_count 8

# FLOORPLAN
set utilization 0.62
set aspect_ratio 1.5
set core_margin 4.32
set site asap7sc7p5t
set macro_master fakeregfile_64x64
set macro_halo 1.08
set north_strip 10.8
set south_strip 6.48
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
set pin_layers_vertical {M3 M5}
set pin_layers_horizontal {M4 M6}
set pins_north {disp_ ret_ rcv_}
set pins_south {cmpl_ mp_ flush_ pc_}
set pins_east {ring_ clk_ring rst_ring_n}
set pins_west {scan_ clk_core rst_core_n}

# POWER GRID
set power_net VDD
set ground_net VSS
set power_layers {M8 M9}

# PLACEMENT
set place_density 0.70
set spare_tile 25.0
set spare_suffix _ASAP7_75t_R

# SCAN
set core_chains 16
set ring_chain 16

# ROUTING
set signal_layers {M2 M7}
set clock_layers {M4 M7}
