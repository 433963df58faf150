set flow_dir [file dirname [info script]]
source $flow_dir/stage.tcl

# DESIGN
set ::clock_tree_built 1
read_db $::env(INPUT_DB)
source $flow_dir/corners.tcl
source $flow_dir/reports.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]

# A revision may free faster cells for this last repair alone.
if {[info exists routed_repair_dont_use]} {
  unset_dont_use [get_lib_cells $repair_dont_use]
  set_dont_use [get_lib_cells $routed_repair_dont_use]
}

# EXTRACTED PARASITICS
# Setup and hold are judged on the routed wires, which the global routes of
# the last repair only estimated.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/routed.spef
read_spef $results/routed.spef
stage_reports $reports
file rename -force $reports/timing.rpt $reports/timing_before.rpt

# REPAIR
# Setup first, by sizing and buffering, then hold with delay cells. Cells
# that stand keep their places: only new cells are legalized.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getPlacementStatus] [$inst getMaster]]
}
global_route -start_incremental
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
set added {}
set resized {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    lassign [dict get $before [$inst getName]] status master
    if {$master ne [$inst getMaster]} {
      lappend resized $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend added $inst
  }
}
detailed_placement
dict for {name state} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lindex $state 0] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

# ROUTING
# Every net of a new or resized cell loses its wire, and is routed again
# with the rest.
set touched {}
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -verbose 1

# SAVE
# Extraction drops the router's patches from the database in memory, so the
# database and the DEF are written first.
write_db $results/$design.odb
write_def $results/$design.def

# REPORTS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/repaired.spef
read_spef $results/repaired.spef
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
set summary [open $reports/repair.rpt w]
puts $summary "cells added             [llength $added]"
puts $summary "cells resized           [llength $resized]"
puts $summary "nets routed again       [dict size $touched]"
puts $summary "router DRC violations   [markers $reports/drc.rpt]"
close $summary
