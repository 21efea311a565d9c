# Top timing on the partition's hand-off views

source flow/xbar/setup.tcl
source flow/lib/report.tcl
set report_dir [flow_env HANDOFF_REPORTS $report_dir]
file mkdir $report_dir
puts "top timing: partition views from $partition_views"

# Open the final layout at both corners and time it on extracted wires, as its own stage did
set ::clock_tree_built 1
xbar_open $block_dir/6_final.odb {SS FF}
flow_extract $kit_dir/rcx_patterns.rules
report_stage_corners handoff
