set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

# Sessions may run side by side under make -j, so each keeps to four threads.
set_thread_count 4

# DESIGN
read_db $::env(INPUT_DB)

if {[info exists ::env(LEF_VIEW)]} {
  # ABSTRACT
  # The block fills every layer from M1 to M9, so each one is closed over the
  # whole die and the top reaches the block at its pins only.
  write_abstract_lef -bloat_occupied_layers $::env(LEF_VIEW)
} else {
  # TIMING AT ONE CORNER
  # A session holds exactly one corner. With the slow one loaded as well, the
  # fast model took the slow minimum period and hold checks that were too
  # loose, which would hide hold misses at the top.
  set corner $::env(CORNER)
  set liberty_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
      read_liberty [glob $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    }
  }
  read_liberty $liberty_dir/$macro_master.lib

  # PARASITICS AND CONSTRAINTS
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # VIEWS
  if {[info exists ::env(LIBERTY_VIEW)]} {
    write_timing_model -library_name ${design}_$corner $::env(LIBERTY_VIEW)
  }
  if {[info exists ::env(SDC_VIEW)]} {
    write_sdc $::env(SDC_VIEW)
  }
}
