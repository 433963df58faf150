set flow_dir [file dirname [info script]]
source $flow_dir/stage.tcl

# DESIGN
set ::clock_tree_built 1
read_db $::env(INPUT_DB)
source $flow_dir/corners.tcl
source $flow_dir/reports.tcl

# FILL
# Plain fillers only: decap cells placed after routing can break the
# spacing to wires that are already there.
filler_placement $filler_cells
global_connect
check_placement -verbose
check_power_grid -net $power_net
check_power_grid -net $ground_net

# SAVE
# Extraction drops the router's patches from the database in memory, so the
# database and the DEF are written first.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $filler_cells $results/final.v

# EXTRACTED PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef

# REPORTS
stage_reports $reports

# STAGE CHECKS
# Counts that make ci holds at zero, each followed by the objects it found.
set block [ord::get_db_block]
set checks [open $reports/checks.rpt w]
foreach mode {func shift} {
  set_mode $mode
  with_output_to_variable setup_text {check_setup -verbose}
  puts $checks "timing setup of $mode"
  puts $checks [string trim $setup_text]
}
set_mode func

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts $checks "unrouted nets  [llength $unrouted]"
puts $checks [join [lrange $unrouted 0 19] \n]

set unsupplied {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unsupplied [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
puts $checks "unconnected supply pins  [llength $unsupplied]"
puts $checks [join [lrange $unsupplied 0 19] \n]

# A macro must be fixed in place, inside the core, and clear of the others.
set misplaced {}
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : "-"}
}] -]
set core_box [$block getCoreArea]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER} ||
      [$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    lappend misplaced [$macro getName]
    continue
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend misplaced [$macro getName]
      break
    }
  }
}
puts $checks "misplaced macros  [llength $misplaced] of [llength $macros]"
puts $checks [join $misplaced \n]
puts $checks "end of checks"
close $checks
