# DESIGN
set design rob
set thread_count 8

# FLOORPLAN
# The core outline is fixed at RTL freeze: 576 site widths by 461 rows, from
# 7,845 um2 of cells and 6,554 um2 of macros at 62% utilization and 1.5:1.
set utilization 0.62
set aspect_ratio 1.5
set core_width 186.624
set core_height 124.47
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
set restitch_by_leaf 0

# PORT BUFFERS
set port_buffer BUFx4_ASAP7_75t_R

# CLOCK TREE
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 40
set macro_branch_buffer BUFx16f_ASAP7_75t_L
set macro_lead_fast 60
set band_lead_tolerance 15
set clock_delay_buffer BUFx2_ASAP7_75t_L
set gate_clock_delays {}

# TIMING REPAIR
# Repairs add no SLVT cells, so the SLVT share stays what synthesis left.
set repair_dont_use {*_ASAP7_75t_SL}
set setup_margin 10
set hold_margin 10
# The last hold repair runs on global routes. Detailed routing and sign-off's
# extraction took 6.4 ps from its margin on short scan hops (run 008: 10 ps
# asked, +3.6 ps at sign-off), so it asks for that much more.
set route_hold_margin 16
# Detailed routes have come out 20 to 45 ps better in setup than the global
# ones, so a miss of up to this limit on global routes is routed.
set global_route_slack_limit 30
set slew_margin 20
set capacitance_margin 10

# ROUTING
set signal_layers {M2 M7}
set clock_layers {M4 M7}
# M4 and M6 keep no reserve: they hold no cell pins, and the horizontal
# demand across the logic between the macro bands needs their full
# capacity. M2 keeps its reserve for the ways into the pins.
set routing_adjustments {M2 0.25 M3 0.25 M4 0 M5 0.25 M6 0 M7 0.25}
set south_macro_m6_adjustment 0.3
set congestion_iterations 100

# FILL
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
