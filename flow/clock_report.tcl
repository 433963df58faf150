set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count 4

set corner $::env(CORNER)
set output $::env(CLOCK_TABLE)

# DESIGN
set ::clock_tree_built 1
read_db $::env(INPUT_DB)

# LIBERTY OF ONE CORNER
# Only this corner's Liberty is read, because a cell that a second library
# defines again can take its delays from that library in every scene.
set liberty_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [glob $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*] 0]
  }
}
read_liberty $liberty_dir/$macro_master.lib

# CONSTRAINTS AND PARASITICS
# The SPEF is read after the constraints, whose set_load would otherwise be
# timed without it.
read_sdc $::env(FUNC_SDC)
read_spef $::env(SPEF_FILE)
source $flow_dir/reports.tcl

# REGISTER ARRIVALS
# Each rising-edge arrival is written early and late, in ps, with the master
# and whether the register sits on a port path.
set port_pins {}
foreach pin [port_register_clock_pins] {
  dict set port_pins [get_full_name $pin] 1
}

set table [open $output.part w]
puts $table [join {corner clock pin master port early_ps late_ps} \t]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set port [dict exists $port_pins $name]
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\((clk_core|clk_ring) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    puts $table [join [list $corner $clock $name $master $port $early $late] \t]
  } else {
    puts $table [join [list $corner - $name $master $port - -] \t]
  }
}
close $table
file rename -force $output.part $output
