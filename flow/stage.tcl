source $flow_dir/settings.tcl
# A revision's own settings replace some of these.
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}
set_thread_count $thread_count

set results $::env(STAGE_DIR)
set reports $results/reports
file mkdir $reports
