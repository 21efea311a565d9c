# xbar shift-clock window at the partitions' pins

source flow/xbar/setup.tcl
source flow/lib/clock.tcl
source flow/lib/shift_window.tcl

set corner [flow_env FLOW_CORNER SS]
set database [flow_env FLOW_DATABASE $block_dir/6_final.odb]
set window_file [flow_env XBAR_SHIFT_WINDOW constraints/vault_pair_shift_window.tcl]
foreach file [list $database $window_file [partition_liberty $corner]] {
    if {![file exists $file]} {
        puts "FAIL: no file $file"
        exit 1
    }
}
source $window_file
if {![dict exists $shift_window $corner]} {
    puts "FAIL: no window for $corner in $window_file"
    exit 1
}
set window [dict get $shift_window $corner]

set block_sdc constraints/xbar_shift.sdc
set ::clock_tree_built 1
xbar_open $database [list $corner]
if {[flow_env FLOW_PARASITICS extract] eq "estimate"} {
    estimate_parasitics -placement
} else {
    flow_extract $kit_dir/rcx_patterns.rules
}
puts "shift window check: $database, $corner, window $window_file"

# Compare each pair of a copy's pins with the window (flow/lib/shift_window.tcl says how a
# spread is measured)
set names {cclk core vclk vault rclk ring}
if {[catch {shift_window_spreads $corner $window} rows]} {
    puts "FAIL: $rows"
    exit 1
}
set failures 0
set worst [dict create]
set copies [llength [lsort -unique [lmap row $rows { lindex $row 0 }]]]
foreach row $rows {
    lassign $row copy launch capture spread allowed
    set crossing "[dict get $names $launch] to [dict get $names $capture]"
    if {![dict exists $worst $crossing] || $spread > [lindex [dict get $worst $crossing] 0]} {
        dict set worst $crossing [list $spread $copy]
    }
    if {$spread > $allowed} {
        puts [format "FAIL: %s %s, SCLK %.1f ps later at %s than at %s, window %.1f ps" \
            $copy $crossing $spread $capture $launch $allowed]
        incr failures
    }
}
if {$copies != 8} {
    puts "FAIL: $copies partition copies, not 8"
    incr failures
}

# Report the worst spread of each pair
foreach launch {cclk vclk rclk} {
    foreach capture {cclk vclk rclk} {
        if {$launch eq $capture} continue
        set crossing "[dict get $names $launch] to [dict get $names $capture]"
        if {![dict exists $worst $crossing]} {
            puts "FAIL: $crossing not measured"
            incr failures
            continue
        }
        lassign [dict get $worst $crossing] spread copy
        set allowed [dict get $window $capture]
        puts [format "%s: shift window %s %s %.1f ps at %s, window %.1f ps" \
            [expr {$spread <= $allowed ? "pass" : "FAIL"}] $corner $crossing $spread $copy $allowed]
    }
}
puts "$failures failures"
exit [expr {$failures > 0}]
