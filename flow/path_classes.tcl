set flow_dir [file dirname [info script]]
source $flow_dir/stage.tcl

# DESIGN
# A placed database is timed with ideal clocks, a later one with its tree.
read_db $::env(INPUT_DB)
source $flow_dir/technology.tcl
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# PATH CLASSES
# Each class is a set of start and end points of the plan's critical paths.
set macro_cells [get_cells -filter "ref_name == $macro_master"]
set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macro_cells -filter "direction == output"]
set retire_registers [get_cells -filter "is_sequential == 1" {u_retire.head_* u_retire.next_*}]
set classes [list \
  "head loop" [list -from $retire_registers -to $retire_registers] \
  "dispatch inputs" [list -from [get_ports {disp_valid disp_thread* disp_count*}]] \
  "dispatch ready and guard" [list -to [get_cells -filter "is_sequential == 1" u_alloc.*]] \
  "dispatch outputs" [list -to [get_ports {disp_ready* disp_tag*}]] \
  "mispredict capture" [list -from [get_ports mp_*]] \
  "flush broadcast" [list -to [get_ports flush_*]] \
  "completion broadcast" [list -from [get_ports cmpl_*]] \
  "macro write and read address" [list -to $macro_inputs] \
  "macro read data" [list -from $macro_outputs] \
  "retire and recovery outputs" [list -to [get_ports {ret_* rcv_*}]] \
  "PC read" [list -from [get_ports pc_*]] \
]

set summary [open $reports/path_classes.rpt w]
puts $summary [format "%-30s %8s %6s  %s" class slack cells "startpoint -> endpoint"]
foreach {class filter} $classes {
  set path_ends [find_timing_paths -path_delay max {*}$filter -group_path_count 1 -sort_by_slack]
  if {[llength $path_ends] == 0} {
    error "no path in class $class"
  }
  set path_end [lindex $path_ends 0]
  set cells 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr cells
    }
  }
  puts $summary [format "%-30s %8.1f %6d  %s -> %s" $class [get_property $path_end slack] $cells \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $summary

foreach {class filter} $classes {
  set name [string map {" " _} $class]
  report_checks -path_delay max {*}$filter -fields {slew cap fanout} -digits 1 > $reports/path_$name.rpt
}
