# vault_pair clock skew and insertion delay

source flow/lib/setup.tcl
source flow/vault_pair/setup.tcl

# Limits per clock: skew and insertion delay in ps. The core clock's limits are the whole
# tree's, from the top's pin, so the partition's share is only reported against them.
set limits {CCLK {120 650} VCLK {60 380} RCLK {60 380} SCLK {120 650}}
set corner [flow_env FLOW_CORNER SS]
set mode [flow_env FLOW_MODE func]
set database [flow_env FLOW_DATABASE $block_dir/6_final.odb]
if {![file exists $database]} {
    puts "FAIL: no database $database"
    exit 1
}
set block_sdc [expr {$mode eq "shift" ? "constraints/vault_pair_shift.sdc" : "constraints/vault_pair_func.sdc"}]
set ::clock_tree_built 1
# Measure the partition's own trees, without the window allowed for the top's pins
set ::shift_window_off 1
flow_open $database $corner
flow_extract $kit_dir/rcx_patterns.rules
puts "clock check: $database, $mode mode, $corner"

# Collect the latency of every register and macro clock pin, midway between early and late
set failures 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set head "($name ^) r "
    set latencies {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            lappend latencies [expr {($early + $late) / 2}]
        }
    }
    if {![llength $latencies]} {
        puts "FAIL: $name reaches no register"
        incr failures
        continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set skew [expr {$high - $low}]
    lassign [dict get $limits $name] skew_limit insertion_limit
    set verdict [expr {$skew <= $skew_limit && $high <= $insertion_limit ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%s: %s %s skew %.1f ps (limit %d), insertion %.1f to %.1f ps (limit %d), %d pins" \
        $verdict $name $corner $skew $skew_limit $low $high $insertion_limit [llength $latencies]]
}
puts "$failures failures"
exit [expr {$failures ? 1 : 0}]
