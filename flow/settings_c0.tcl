# DERIVATIVE C0
# C0 is A1's function at A0's period in an outline of its own. These
# settings replace those of flow/settings.tcl.

# FLOORPLAN
# Sized as A0's outline was, from A0's 7,845 um2 of cells after the scan
# swap and 6,554 um2 of macros, at 70% utilization instead of 62%, and with
# the width held to seven whole 25 um spare tiles: 540 groups of six sites
# (174.960 um) by 434 rows (117.180 um), 1.493:1, 70.2%. The specification
# derives it.
set utilization 0.702
set core_width 174.96
set core_height 117.18

# The global placer keeps out of the channels of the two PC read pairs in
# the south-west. Otherwise the completion array spills into them, and its
# wires to the cells east of the pairs cross the macros on M6, the only
# horizontal layer open over them, which the macro grid's via stacks already
# crowd.
set pc_channel_blockage 1

# CLOCK TREE
set gate_clock_delays {}

# SCAN
# Once the tree stands, each chain is ordered by clock leaf, as on B0.
set restitch_by_leaf 1

# TIMING REPAIR
# LVT and RVT close what they can: the repairs up to the global routes use
# no SLVT cell, and the repair on the routed wires may swap to SLVT where
# LVT cannot close a path. make check-routed holds the share. The weakest
# cells are left out, as in synthesis.
set repair_dont_use {*_ASAP7_75t_SL *xp33_ASAP7_75t_*}
set routed_repair_dont_use {*xp33_ASAP7_75t_*}

# GLOBAL ROUTES
# As on B0, the last global reroute around the congestion takes tens of
# picoseconds from a few paths after their repair, and those are repaired
# again on the extracted routed wires.
set global_route_slack_limit 70

# REPAIR ON ROUTED WIRES
# B0's stage: setup and hold are repaired once more on the extracted routed
# wires, aiming a few picoseconds past the goal of 10 ps of hold at FF.
set routed_setup_margin 5
set routed_hold_margin 14

# FILL
# The filler placer matches each gap's implant, so SLVT cells need SLVT
# fillers beside them.
lappend filler_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
