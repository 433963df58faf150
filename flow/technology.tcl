# LIBERTY AT SS
set liberty_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [glob $liberty_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*] 0]
  }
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

# WIRE MODEL
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops any drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
