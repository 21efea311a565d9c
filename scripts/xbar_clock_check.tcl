# xbar clock skew and insertion delay, flat across the partitions

source flow/xbar/setup.tcl
source flow/lib/clock.tcl
source flow/lib/tree.tcl

# Limits per clock: skew and insertion delay in ps. The specification gives the ring clock no
# limit of its own; it spans the die like the core clock, so it takes the core clock's.
set limits {CCLK {120 650} LCLK {60 380} VCLK {60 380} RCLK {120 650}}
set corner [flow_env FLOW_CORNER SS]
set mode [flow_env FLOW_MODE func]
set database [flow_env FLOW_DATABASE $block_dir/6_final.odb]
set view [flow_env XBAR_PAIR_VIEW [partition_liberty $corner]]
foreach file [list $database $view] {
    if {![file exists $file]} {
        puts "FAIL: no file $file"
        exit 1
    }
}
set block_sdc [expr {$mode eq "shift" ? "constraints/xbar_shift.sdc" : "constraints/xbar_func.sdc"}]
set ::clock_tree_built 1
xbar_open $database [list $corner]
# Extract a routed database; an earlier stage is timed on estimated wires
if {[flow_env FLOW_PARASITICS extract] eq "estimate"} {
    estimate_parasitics -placement
} else {
    flow_extract $kit_dir/rcx_patterns.rules
}
puts "clock check: $database, $mode mode, $corner, partition view $view"

# Return the latency of the partition's earliest and latest register behind one of its clock
# pins, from the rising clock tree tables of its timing view at the given input slew
proc block_latency_range {view pin slew} {
    set file [open $view]
    set text [read $file]
    close $file
    set templates {}
    foreach {- name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
        dict set templates $name [split $index ,]
    }
    set at [string first "pin(\"$pin\")" $text]
    if {$at < 0} {
        error "no pin $pin in $view"
    }
    set found {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set start [string first "timing_type : $kind" $text $at]
        if {$start < 0 || ![regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
            error "no $kind of $pin in $view"
        }
        set index [dict get $templates $template]
        set values [split $values ,]
        set value [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            if {$slew <= [lindex $index $i]} {
                set x0 [lindex $index [expr {$i - 1}]]
                set y0 [lindex $values [expr {$i - 1}]]
                set value [expr {$y0 + ([lindex $values $i] - $y0) * ($slew - $x0) / ([lindex $index $i] - $x0)}]
                break
            }
        }
        lappend found $value
    }
    return $found
}

# Return a pin's rising arrival and slew of a clock, midway between early and late
proc pin_clock {pin clock} {
    set head "($clock ^) r "
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return {}
    }
    set slew [get_property [get_pins $pin] slew_max_rise]
    return [list [expr {($early + $late) / 2}] $slew]
}

# Collect the latency of every register clock pin of the top, and the earliest and latest
# register of each partition clock pin that the clock reaches, from the partition's view
set failures 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        set found [pin_clock [get_full_name $pin] $name]
        if {[llength $found]} {
            lappend latencies [lindex $found 0]
        }
    }
    set own [llength $latencies]
    set partitions 0
    for {set pair 0} {$pair < 8} {incr pair} {
        foreach pin {cclk vclk rclk} {
            set found [pin_clock u_pair$pair/$pin $name]
            if {![llength $found]} continue
            lassign $found arrival slew
            lassign [block_latency_range $view $pin $slew] earliest latest
            lappend latencies [expr {$arrival + $earliest}] [expr {$arrival + $latest}]
            incr partitions
        }
    }
    if {!$own} {
        puts "FAIL: $name reaches no register"
        incr failures
        continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set skew [expr {$high - $low}]
    regsub {[0-9]+$} $name {} kind
    lassign [dict get $limits $kind] skew_limit insertion_limit
    set verdict [expr {$skew <= $skew_limit && $high <= $insertion_limit ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%s: %s %s skew %.1f ps (limit %d), insertion %.1f to %.1f ps (limit %d), %d top pins, %d partition pins" \
        $verdict $name $corner $skew $skew_limit $low $high $insertion_limit $own $partitions]
}
puts "$failures failures"
exit [expr {$failures ? 1 : 0}]
