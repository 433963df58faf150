source $flow_dir/settings.tcl
set_thread_count $thread_count

set results $::env(STAGE_DIR)
set reports $results/reports
file mkdir $reports
