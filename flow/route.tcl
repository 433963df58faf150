set flow_dir [file dirname [info script]]
source $flow_dir/stage.tcl

# DESIGN
# The tree is built, so the constraints count the port budgets from the
# mean register arrival from the first reading on.
set ::clock_tree_built 1
read_db $::env(INPUT_DB)
source $flow_dir/corners.tcl
source $flow_dir/reports.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# GLOBAL ROUTE
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The PC read macros stand over their own pins on the south edge, so the
# read ports' wires turn on M6 above them, the only horizontal layer that
# the macros leave open. The pads of the macro grid's via stacks take M6
# tracks there that global routing does not count in full, and without a
# reserve over these macros the detailed router is left with shorts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yCenter] < [$core_box yCenter]} {
    set region [lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($corner) / $dbu}}]
    set_global_routing_region_adjustment $region -layer M6 -adjustment $south_macro_m6_adjustment
  }
}
global_route -verbose -congestion_report_file $reports/congestion.rpt -congestion_iterations $congestion_iterations
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/global_route_before_repair.rpt
report_worst_slack -min -digits 1 >> $reports/global_route_before_repair.rpt

# TIMING REPAIR ON GLOBAL ROUTES
# Slew and load keep a margin, since the detailed routes run longer than
# the global ones. The first repair lifts the constant on scan_en, as the
# clock tree stage does, so that its tree is repaired on the global routes
# too, and the constant of the functional mode is set again after it.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_db $results/${design}_global.odb

# Detailed routing takes most of the run, so a layout that misses setup by
# more than the limit (settings.tcl) stops here for its paths to be read.
set global_setup [worst_slack -max]
if {$global_setup < -$global_route_slack_limit} {
  stage_reports $reports
  error "setup misses by [format %.1f $global_setup] ps on global routes; detailed routing not started"
}

# ANTENNAS
# The technology LEF of ASAP7 states no antenna rules and the kit has no
# diode cell, so the check is kept to show that nothing needs repair.
set antenna_global [check_antennas -report_file $reports/antenna_global.rpt]

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -verbose 1
set antenna_detailed [check_antennas -report_file $reports/antenna.rpt]

# REPORTS
estimate_parasitics -global_routing
stage_reports $reports

proc markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
set violations [markers $reports/drc.rpt]
set summary [open $reports/route.rpt w]
puts $summary "gcell edges over the adjusted capacity  [markers $reports/congestion.rpt]"
puts $summary "router DRC violations                   $violations"
puts $summary "antenna violations, global routes       $antenna_global"
puts $summary "antenna violations, detailed routes     $antenna_detailed"
close $summary

# SAVE
# Router violations do not stop the flow here: make check-stage judges them
# against the pending list.
write_db $results/$design.odb
write_def $results/$design.def
