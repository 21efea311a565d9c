# vault_pair global route

source flow/lib/setup.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
source flow/lib/keepouts.tcl
source flow/vault_pair/setup.tcl
set ::clock_tree_built 1
flow_open_corners $block_dir/4_cts.odb {SS FF}

# Keep the tracks beside each pin free for the top's wires
# They stay through detailed routing and the routed repair, and the finish takes them away, so
# that the abstract shows only the routed shapes.
puts "grt: [pin_keepouts] keep-outs beside the pins"

# Route on the grid
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

# Repair on the routes' wires and update the routes of what moved
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -skip_last_gasp
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -warn_on_max_buffer_count
set_dont_use $kit_dont_use
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion.rpt

estimate_parasitics -global_routing
report_clock_trees 5_1_grt
report_stage 5_1_grt
report_stage_corners 5_1_grt
write_db $block_dir/5_1_grt.odb
