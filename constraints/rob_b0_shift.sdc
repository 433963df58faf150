set shift_period 10000
set core_period 833

# CLOCKS
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_ring -period $shift_period [get_ports clk_ring]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Holds scan_en at 1, so every scan flop takes SI and every clock gate is open
# through its test enable.
set_case_analysis 1 [get_ports scan_en]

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

# The tester drives every port during shift and needs no functional budget.
# Each port gets 40% of the shift period, which the chains meet with a wide
# margin, so that no input or output is left without a delay.
set port_delay [expr {0.40 * $shift_period}]

# CLK_CORE
set outside [at_mean_arrival clk_core]

# functional ports
set core_in [get_ports {disp_valid disp_thread* disp_count* disp_payload* disp_recovery* disp_pc* cmpl_valid* cmpl_tag* cmpl_exc* mp_valid* mp_thread* mp_tag* pc_valid* pc_chunk*}]
set core_out [get_ports {disp_ready* disp_tag* ret_valid* ret_thread* ret_tag* ret_payload* ret_group* ret_next* ret_pc_head* ret_pc_next* ret_exc_valid ret_exc_thread* ret_exc_tag* rcv_valid rcv_thread* rcv_chunk* rcv_lane_valid* rcv_word* rcv_last flush_valid* flush_tag* flush_incl* pc_rvalid* pc_data*}]
set_input_delay {*}$outside -max $port_delay $core_in
set_input_delay {*}$outside -min 0 $core_in
set_output_delay {*}$outside -max $port_delay $core_out
set_output_delay {*}$outside -min 0 $core_out

# core scan chains
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max $port_delay $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max $port_delay $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# CLK_RING
set outside [at_mean_arrival clk_ring]

# ring
set ring_in [get_ports {ring_in_*}]
set ring_out [get_ports {ring_out_*}]
set_input_delay {*}$outside -max $port_delay $ring_in
set_input_delay {*}$outside -min 0 $ring_in
set_output_delay {*}$outside -max $port_delay $ring_out
set_output_delay {*}$outside -min 0 $ring_out

# ring scan chain
set ring_scan_in [get_ports {scan_in[16]}]
set ring_scan_out [get_ports {scan_out[16]}]
set_input_delay {*}$outside -max $port_delay $ring_scan_in
set_input_delay {*}$outside -min 0 $ring_scan_in
set_output_delay {*}$outside -max $port_delay $ring_scan_out
set_output_delay {*}$outside -min 0 $ring_scan_out

# RESETS
# rst_core_n and rst_ring_n are asserted with no relation to either clock and
# reach only the asynchronous-reset flops of their synchronizers. They keep the
# bound of the functional mode, half a core period.
set_max_delay [expr {0.5 * $core_period}] -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# The synchronizers take the release at any phase of their clock, so removal is
# not checked against the port.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# CROSSINGS
# The two shift clocks come from separate pins with no phase promised between
# them, and no chain crosses a domain. The functional crossings stay as in the
# functional mode: one core period on the data delay from ring to core.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Hold between unrelated clocks has no fixed edge pair to check.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The same bound from core to ring.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# As above, no hold check between unrelated clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
