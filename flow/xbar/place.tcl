# xbar placement

source flow/xbar/setup.tcl
source flow/xbar/floorplan.tcl
source flow/xbar/pins.tcl
source flow/xbar/power_grid.tcl
write_def $block_dir/floorplan.def

# Place and repair
global_placement -timing_driven -density 0.62
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
write_def $block_dir/placed.def

# Report timing by clock
set paths [open $report_dir/placed_timing.txt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [get_timing_paths -path_group $name -max_paths 1 -sort_by_slack]
    set slack [expr {[llength $worst] ? [get_property $worst slack] : "none"}]
    set total 0.0
    foreach path [get_timing_paths -path_group $name -max_paths 100000 -slack_max 0 -sort_by_slack] {
        set total [expr {$total + [get_property $path slack]}]
    }
    puts $paths [format "%-8s worst %10s ps  total %12.1f ps" $name $slack $total]
    puts [format "placed timing: %-8s worst %10s ps  total %12.1f ps" $name $slack $total]
}
close $paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
    > $report_dir/placed_paths.txt
report_checks -path_delay max -path_group CCLK -group_path_count 20 -format end >> $report_dir/placed_paths.txt
report_failing_paths -format tsv -max_count 200 -file $report_dir/placed_failing.tsv

# Count the spine wires past the notch
# Nets that cross the notch's west edge below it, with a pin on each side, must run east through the
# band between the partition row and the notch.
set crossing 0
set left_edge [expr {round($notch_x * $micron)}]
set band_low [expr {round($row_top * $micron)}]
set band_high [expr {round($notch_y * $micron)}]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set west 0
    set east 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        if {$x < $left_edge} { set west 1 } else { set east 1 }
    }
    if {$west && $east} { incr crossing }
}
set tracks [expr {int(($notch_y - $row_top) * (1 / 0.048 + 1 / 0.064))}]
puts [format "spine past the notch: %d nets, %d M4 and M6 tracks in the %.1f um band" \
    $crossing $tracks [expr {$notch_y - $row_top}]]

# Judge routing congestion
set_global_routing_layer_adjustment M2-M7 0.3
global_route -allow_congestion -congestion_report_file $report_dir/placed_congestion.rpt -verbose
