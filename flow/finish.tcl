set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set results $::env(STAGE_DIR)
set reports $results/reports
file mkdir $reports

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
