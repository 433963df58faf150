set core_period 833
set ring_period 5000

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Holds scan_en at 0, so the clock gates follow their functional enables and
# the scan flops capture from D.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register-file macro has a typical view only, so its delays are derated
# by 10% at every corner instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl

# CLK_CORE
set outside [at_mean_arrival clk_core]

# dispatch, north
set dispatch_in [get_ports {disp_valid disp_thread* disp_count* disp_payload* disp_recovery* disp_pc*}]
set dispatch_out [get_ports {disp_ready* disp_tag*}]
set_input_delay {*}$outside -max [expr {0.45 * $core_period}] $dispatch_in
set_input_delay {*}$outside -min 0 $dispatch_in
set_output_delay {*}$outside -max [expr {0.45 * $core_period}] $dispatch_out
set_output_delay {*}$outside -min 0 $dispatch_out

# retire, north
set retire_out [get_ports {ret_valid* ret_thread* ret_tag* ret_payload* ret_group* ret_next* ret_pc_head* ret_pc_next* ret_exc_valid ret_exc_thread* ret_exc_tag*}]
set_output_delay {*}$outside -max [expr {0.45 * $core_period}] $retire_out
set_output_delay {*}$outside -min 0 $retire_out

# recovery, north
set recovery_out [get_ports {rcv_valid rcv_thread* rcv_chunk* rcv_lane_valid* rcv_word* rcv_last}]
set_output_delay {*}$outside -max [expr {0.45 * $core_period}] $recovery_out
set_output_delay {*}$outside -min 0 $recovery_out

# completion, south
set completion_in [get_ports {cmpl_valid* cmpl_tag* cmpl_exc*}]
set_input_delay {*}$outside -max [expr {0.50 * $core_period}] $completion_in
set_input_delay {*}$outside -min 0 $completion_in

# mispredict and flush, south
set mispredict_in [get_ports {mp_valid* mp_thread* mp_tag*}]
set flush_out [get_ports {flush_valid* flush_tag* flush_incl*}]
set_input_delay {*}$outside -max [expr {0.65 * $core_period}] $mispredict_in
set_input_delay {*}$outside -min 0 $mispredict_in
set_output_delay {*}$outside -max [expr {0.65 * $core_period}] $flush_out
set_output_delay {*}$outside -min 0 $flush_out

# PC read, south
set pc_in [get_ports {pc_valid* pc_chunk*}]
set pc_out [get_ports {pc_rvalid* pc_data*}]
set_input_delay {*}$outside -max [expr {0.40 * $core_period}] $pc_in
set_input_delay {*}$outside -min 0 $pc_in
set_output_delay {*}$outside -max [expr {0.45 * $core_period}] $pc_out
set_output_delay {*}$outside -min 0 $pc_out

# core scan chains, west
# The chains carry nothing while scan_en is 0, but their ports get 40% of the
# period, as in shift, so that no scan input or output is left without a delay.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# CLK_RING
set outside [at_mean_arrival clk_ring]

# ring, east
set ring_in [get_ports {ring_in_*}]
set ring_out [get_ports {ring_out_*}]
set_input_delay {*}$outside -max [expr {0.40 * $ring_period}] $ring_in
set_input_delay {*}$outside -min 0 $ring_in
set_output_delay {*}$outside -max [expr {0.40 * $ring_period}] $ring_out
set_output_delay {*}$outside -min 0 $ring_out

# ring scan chain, west
set ring_scan_in [get_ports {scan_in[16]}]
set ring_scan_out [get_ports {scan_out[16]}]
set_input_delay {*}$outside -max [expr {0.40 * $ring_period}] $ring_scan_in
set_input_delay {*}$outside -min 0 $ring_scan_in
set_output_delay {*}$outside -max [expr {0.40 * $ring_period}] $ring_scan_out
set_output_delay {*}$outside -min 0 $ring_scan_out

# RESETS
# rst_core_n and rst_ring_n are asserted with no relation to either clock and
# reach only the asynchronous-reset flops of their synchronizers. Half a core
# period bounds the reset net, so the clear still starts at the third edge of
# its clock after the reset is asserted.
set_max_delay [expr {0.5 * $core_period}] -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# The synchronizers take the release at any phase of their clock, so removal is
# not checked against the port.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# CROSSINGS
# clk_ring and clk_core have no phase relation. Every path from ring to core
# ends on a synchronizer's first stage or on a held word whose capture waits
# for a synchronized request two core edges later, so one core period bounds
# the data delay with a full cycle to spare.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Hold between unrelated clocks has no fixed edge pair to check. The
# synchronizers and the held words make a late or early change harmless.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The core to ring paths (the acknowledge and the debug snapshot) follow the
# same handshake with two ring edges before capture, and keep the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# As above, no hold check between unrelated clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
