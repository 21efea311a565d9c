# Port slacks of the top, from its routed layout or from its hand-off view

source flow/lib/setup.tcl

set source [flow_env HANDOFF_SOURCE layout]
set corner [flow_env FLOW_CORNER SS]
set handoff [flow_env HANDOFF_DIR build/handoff/xbar]
set table [flow_env HANDOFF_TABLE]
set signed_off constraints/xbar_func.sdc
puts "port slack: xbar at $corner from its $source"

# Open the routed top as the sign-off times one corner
if {$source eq "layout"} {
    source flow/xbar/setup.tcl
    set ::clock_tree_built 1
    set ::block_sdc $signed_off
    xbar_open $block_dir/6_final.odb [list $corner]
    flow_extract $kit_dir/rcx_patterns.rules
} elseif {$source eq "view"} {
    set block_vts {LVT RVT SLVT}
    set block_macros {fakeregfile_128x64}
    set view [flow_env HANDOFF_VIEW $handoff/xbar_func_$corner.lib]
    set work [file dirname $table]
    set signed_off $handoff/xbar_func.sdc
    foreach file [list $view $handoff/xbar.lef $handoff/xbar.v $signed_off] {
        if {![file exists $file]} {
            error "port slack: no $file"
        }
    }
    flow_read_views $corner
    read_lef $handoff/xbar.lef
    read_liberty $view

    # Wrap the view in a netlist of its own ports, named as the top's, and read the hand-off's
    # own copy of the constraints
    set netlist [open $handoff/xbar.v]
    set declarations {}
    set ports {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
            lappend declarations "    $direction $range$name;"
            lappend ports $name
        } elseif {[llength $ports]} {
            break
        }
    }
    close $netlist
    set wrapper [open $work/xbar_readback.v w]
    puts $wrapper "module xbar_readback ([join $ports {, }]);"
    puts $wrapper [join $declarations \n]
    puts $wrapper "    xbar u_block ([join [lmap port $ports { format .%s(%s) $port $port }] {, }]);"
    puts $wrapper endmodule
    close $wrapper
    read_verilog $work/xbar_readback.v
    link_design xbar_readback

    set ::clock_tree_built 1
    read_sdc $signed_off
} else {
    error "port slack: HANDOFF_SOURCE must be layout or view, not $source"
}

# Read a port's worst path of one kind: its slack, the clock latency on the port's side (the
# launch of an input, the capture of an output; none under a bound that ignores latency) and the
# reconvergence credit
proc port_path {port direction delay} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    with_output_to_variable text [list report_checks $option $port -path_delay $delay -digits 3]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
        return {untimed - -}
    }
    set latencies [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
    switch [llength $latencies] {
        0 { set latency 0.000 }
        4 { set latency [lindex $latencies [expr {$direction eq "input" ? 1 : 3}]] }
        default { error "port slack: [llength $latencies] clock latencies in the $delay path of [get_full_name $port]" }
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
        set credit 0.000
    }
    return [list $slack $latency $credit]
}

# Skip the clocks and the pins that the constraints hold constant
set skipped {cclk lclk0 lclk1 lclk2 lclk3 rclk sclk test_mode scan_en}
foreach pair {0 1 2 3 4 5 6 7} {
    lappend skipped vclk$pair
}

# Write one line a port, with the worst path's figures of each check
set rows {}
set untimed 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $skipped || [string match {scan_in*} $name]} continue
    set direction [get_property $port direction]
    lassign [port_path $port $direction max] setup setup_latency setup_credit
    lassign [port_path $port $direction min] hold hold_latency hold_credit
    if {"untimed" in [list $setup $hold]} {
        incr untimed
    }
    lappend rows [join [list $name $direction $setup $hold $setup_latency $hold_latency $setup_credit $hold_credit] \t]
}
set file [open $table w]
puts $file "# xbar port slacks (ps) at $corner, func, from the $source; written by scripts/handoff_port_slack.tcl"
puts $file [join {port direction setup hold setup_port_latency hold_port_latency setup_credit hold_credit} \t]
puts $file [join $rows \n]
close $file
puts "port slack: [llength $rows] ports, $untimed untimed, written to $table"
