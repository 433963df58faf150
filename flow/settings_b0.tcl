# TIMING REPAIR
# Repairs may swap cells to SLVT where LVT cannot close a path. The share is
# held by make check-routed.
set repair_dont_use {}
