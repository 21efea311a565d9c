# xbar detailed route

source flow/xbar/setup.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
set ::clock_tree_built 1
xbar_open $block_dir/5_1_grt.odb {SS FF}

# Keep synchronizers' first stages off the lockup latches and each chain's end near the mean
# arrival of the core clock, and route the changed nets globally
source flow/lib/scan.tcl
source flow/lib/tree.tcl
source flow/xbar/scan_fix.tcl
set swaps [scan_fix_find]
estimate_parasitics -global_routing
set ends [scan_fix_find_ends [lmap k {0 1 2 3 4 5 6 7} { set port "scan_out\[$k\]" }] CCLK SS 20 10]
if {[llength $swaps] || [llength $ends]} {
    global_route -start_incremental
    scan_fix_swap $swaps
    scan_fix_swap_ends $ends
    global_route -end_incremental
}
puts "route: [llength $swaps] synchronizer first stages moved off lockup latches, [llength $ends] chain ends moved"

# Route on the tracks
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -droute_time_limit 3600 -verbose 1

# Repair antennas, if the rules find any
set antennas [check_antennas]
puts "route: $antennas antenna violations"
if {$antennas > 0} {
    repair_antennas
    detailed_route -output_drc $report_dir/5_2_route_drc.rpt -verbose 1
}
write_db $block_dir/5_2_route.odb

# Time on extracted wires
flow_extract $kit_dir/rcx_patterns.rules
report_clock_trees 5_2_route
report_stage 5_2_route
report_stage_corners 5_2_route
