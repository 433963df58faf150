# CLOCK TREE
# The dispatch bundle's gate hangs two stages below the root, about 170 ps
# ahead of the mean arrival, and its enable comes from disp_valid through
# the ready select. One delay stage gives the enable that time at the cost
# of the bundle registers' outputs, which have over 100 ps to spare.
set gate_clock_delays {u_alloc.u_bundle_gate.u_icg 1}

# SCAN
# Once the tree stands, each chain is ordered by clock leaf, so a scan hop
# crosses from one leaf to another about a thousand times in all instead
# of nearly four thousand, and hold repair has that many fewer hops to pad.
set restitch_by_leaf 1

# TIMING REPAIR
# Repairs may swap cells to SLVT where LVT cannot close a path, and the
# share is held by make check-routed. The weakest cells are left out, as in
# synthesis: a rebuilt cone once drove a long wire from an OAI21xp33 with
# 480 ps of slew.
set repair_dont_use {*xp33_ASAP7_75t_*}

# GLOBAL ROUTES
# Repair on global routes reaches +10 ps, and rerouting around the
# congestion south of the completion logic then takes 45 to 60 ps from a
# few completion paths. They are routed and repaired once more on their
# extracted wires.
set global_route_slack_limit 70

# REPAIR ON ROUTED WIRES
# The goal is 10 ps of hold at FF in both modes. On A0, sign-off read hold
# 1.7 ps below the final stage's own extraction, so the repair on the routed
# wires aims a few picoseconds past the goal.
set routed_setup_margin 5
set routed_hold_margin 14

# FILL
# The filler placer matches each gap's implant, so SLVT cells need SLVT
# fillers beside them.
lappend filler_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
