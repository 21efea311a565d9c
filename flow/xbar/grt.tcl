# xbar global route

source flow/xbar/setup.tcl
source flow/lib/clock.tcl
source flow/lib/slew.tcl
source flow/lib/report.tcl
set ::clock_tree_built 1
xbar_open $block_dir/4_cts.odb {SS FF}

# Estimate the routes from the layers' values
# Estimated from the extraction rules, the global routes that the detailed route followed read
# the spine's worst data paths 16% slower than extraction of its wires, and repair buffered
# against that. The kit's per-layer values foretell them within 7%, because the global routes
# run longer and lower than the wires, which the rules' higher values for each layer count twice.
flow_estimate_by_layers

# Route on the grid
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_corners 5_1_grt_first

# Repair on the routes' wires, then route what moved, up to four times, and keep the best routing
# The routes read the spine's nets slower than the estimates did, so setup repair sizes their
# drivers and repeaters. The general repair of slews is left out: near the partitions it buffers
# every net into or over them (some 33,000 buffers), which the band above the row cannot route.
# Only the few nets that break a limit get a stronger driver. Each round's routing moves the
# spine's detours, and with them its worst slack by up to 300 ps, so the best round is kept.
set best [lindex [scene_slack SS max] 0]
write_db $block_dir/5_1_grt.odb
report_clock_trees 5_1_grt
report_stage 5_1_grt
report_stage_corners 5_1_grt
puts "grt: first routing kept, slow setup slack $best ps"
foreach round {1 2 3 4} {
    global_route -start_incremental
    repair_timing -setup -setup_margin 30 -skip_last_gasp -skip_cell_moves
    repair_limit_nets BUFx8_ASAP7_75t_R
    unset_dont_use [get_lib_cells HB*]
    repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -warn_on_max_buffer_count -skip_cell_moves
    set_dont_use $kit_dont_use
    detailed_placement
    # A round whose routing ends with overflow ends the repairs; the best round before it stands
    if {[catch {global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion.rpt} message]} {
        puts "grt: round $round left overflow ($message), repairs end"
        break
    }
    estimate_parasitics -global_routing
    report_stage_corners 5_1_grt_round$round
    set slack [lindex [scene_slack SS max] 0]
    if {$slack > $best} {
        set best $slack
        write_db $block_dir/5_1_grt.odb
        report_clock_trees 5_1_grt
        report_stage 5_1_grt
        report_stage_corners 5_1_grt
        puts "grt: round $round kept, slow setup slack $slack ps"
    }
    if {$slack > 0} break
}
