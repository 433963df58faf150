set flow_dir [file dirname [info script]]
source $flow_dir/stage.tcl

# DESIGN
read_db $::env(INPUT_DB)
source $flow_dir/technology.tcl
read_sdc $::env(SDC_FILE)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_source {net} {
  # Walk back through clock gates, buffers and inverters to the clock port.
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set input NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
          set input [$inst findITerm A]
        }
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# GLOBAL PLACEMENT
# A first pass ignores the ports, which then move to the cells that use
# them, each within its own edge region. Pins taken from a released layout
# stay where they are.
if {![info exists ::env(PIN_DEF)]} {
  global_placement -skip_io -density $place_density
  source $flow_dir/pins.tcl
}
global_placement -timing_driven -routability_driven -density $place_density

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole block, with the
# write masks of all 28 macros on it. Each load gets a tie cell beside it.
set tie_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    dict set tie_masters $master [expr {[string match TIEHI* $master] ? "H" : "L"}]
  }
}
dict for {master port} $tie_masters {
  repair_tie_fanout [get_lib_pins */$master/$port]
}

source $flow_dir/spare_cells.tcl
source $flow_dir/scan_stitch.tcl

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net $power_net
check_power_grid -net $ground_net

# Spares stay in their tiles through every later stage.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# TIMING AT SS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/setup.rpt
report_tns -max -digits 1 >> $reports/setup.rpt
report_worst_slack -min -digits 1 > $reports/hold.rpt
report_tns -min -digits 1 >> $reports/hold.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/worst_paths.rpt

set path_ends [lrange [find_timing_paths -path_delay max -group_path_count 20 \
  -endpoint_path_count 1 -sort_by_slack] 0 19]
set summary [open $reports/worst_paths_summary.rpt w]
puts $summary [format "%-8s %-6s %-60s %s" slack cells startpoint endpoint]
foreach path_end $path_ends {
  set cells 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr cells
    }
  }
  puts $summary [format "%-8.1f %-6d %-60s %s" [get_property $path_end slack] $cells \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $summary

report_design_area > $reports/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# SAVE
write_db $results/$design.odb
write_def $results/$design.def
write_verilog $results/$design.v
