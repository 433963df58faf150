# LIBRARIES
foreach lef $env(POWER_LEFS) { read_lef $lef }
set liberty_dir $env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
    read_liberty [glob $liberty_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_${date}.lib*]
  }
}
read_liberty $env(POWER_MACRO_LIB)

# DESIGN
read_def $env(POWER_DEF)
set ::clock_tree_built 0
read_sdc $env(POWER_SDC)

# PLACED WIRES
source $env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ACTIVITY
# A placed netlist has no clock tree, so its clock power is low: only the
# register clock pins and the clock gates count, with ideal clocks.
# Dispatch and retire busy every cycle, most state held; A0 then meets sign-off's total
set activity 0.2
set_power_activity -input -activity $activity
set_power_activity -pins [all_registers -output_pins] -activity $activity

# INSTANCE POWER
# Columns of sign-off's power/instances.tsv
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend macro_masters [$master getName] }
  }
}
set scene [sta::cmd_scene]
set table [open $env(POWER_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
set macros 0.0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst $scene]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
  set total [expr {$total + [lindex $power 3]}]
  if {$cell in $macro_masters} { set macros [expr {$macros + [lindex $power 3]}] }
}
close $table
if {$total <= 0} { error "no instance of $env(POWER_DEF) draws power" }
puts [format "placed power %.2f mW, %.2f mW of it in the macros' own view" [expr {$total * 1e3}] [expr {$macros * 1e3}]]
