# LIBERTY AT SS, TT AND FF
# The register-file macro has one typical view, which serves every corner.
# The constraints derate it by 10% for that reason.
set liberty_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach corner {SS TT FF} {
  set libraries($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
      lappend libraries($corner) [glob $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    }
  }
  foreach file $libraries($corner) {
    read_liberty $file
  }
  lappend libraries($corner) $liberty_dir/$macro_master.lib
}
read_liberty $liberty_dir/$macro_master.lib

# Cells that no repair may add
if {[llength $repair_dont_use] > 0} {
  set_dont_use [get_lib_cells $repair_dont_use]
}

# Repair settings that a revision gives in the layout tool's own terms
if {[info exists ::env(REPAIR_OPTIONS)] && [ord::get_db_block] ne "NULL"} {
  set_opt_config {*}$::env(REPAIR_OPTIONS)
}

# MODES AND SCENES
# Both modes are timed in one session, so that hold is repaired on the scan
# shift paths as well. The typical scene serves the clock slew report only.
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene func_slow -mode func -liberty $libraries(SS)
define_scene func_fast -mode func -liberty $libraries(FF)
define_scene shift_slow -mode shift -liberty $libraries(SS)
define_scene shift_fast -mode shift -liberty $libraries(FF)
define_scene func_typical -mode func -liberty $libraries(TT)
set_mode func

# WIRE MODEL
# The platform prices clock wires at 51 ohm/um, where the M5 that the
# trees run on has 19. It gives M8 and M9 no resistance at all.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
