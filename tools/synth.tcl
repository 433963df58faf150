set_thread_count 8

# LIBRARIES
# The first file gives the units (ps, fF), and the macro view, in ns and pF,
# comes last.
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# CELLS
# The platform keeps its thinnest cells (*xp*, *x1p*) out of placement and
# routing, and so do we. DFFHQx4 and DFFLQx4 have no scan twin. Scan flops
# replace the plain ones only after the floorplan, and the design has no
# latches outside the clock gates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*}

# REGISTERS
# Every register keeps its name, its polarity and its cell, also where it is
# constant or equal to another from reset on, so that the RTL check of
# sign-off and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top rob -parameter CHUNKS=$::env(CHUNKS) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The port budgets count from the mean clock arrival at the registers, which
# the constraints can name only once the tree is built. A zero latency makes
# synthesis count them from the register edge too, where it would otherwise
# add the depth of its estimated tree to inputs and take it from outputs.
set_clock_latency 0 [all_clocks]

# An always-enabled clock gate would otherwise be replaced by a wire.
set_dont_touch [get_cells -hierarchical *u_icg]

# SYNTHESIS
# Paths between registers are built 5% shorter than the constraints ask, as
# room for what placement, the clock tree and the scan flops take later.
set_layout_estimate -figures {derate 0.05}

set out_dir $::env(SYNTH_DIR)
# SYNTH_ONE_BUILD=1 is for the proofs of the respin changes, which synthesize
# their patched RTL for its stages alone. At high effort gatesyn also builds
# at medium and keeps the better (FLOW-047). A0 kept the high build, the
# retire-limit patch the medium one, whose stages did not lead to the routed
# netlist: the proof found no relation in 900 s. A dump leaves the further
# builds out (FLOW-043), so the hint synthesis builds at high alone, as A0's.
set one_build {}
if {[info exists ::env(SYNTH_ONE_BUILD)] && $::env(SYNTH_ONE_BUILD)} {
    set one_build [list -dump map=$out_dir/record.tsv]
}
synthesize -effort high -stages $out_dir/stages {*}$one_build

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 10 -format end > $out_dir/endpoints.txt
report_checks -path_count 10 > $out_dir/paths.txt

write_netlist $out_dir/rob.v
