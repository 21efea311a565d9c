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
    foreach file [list $view $handoff/xbar.lef $handoff/xbar.v] {
        if {![file exists $file]} {
            error "port slack: no $file"
        }
    }
    flow_read_views $corner
    read_lef $handoff/xbar.lef
    read_liberty $view

    # Wrap the view in a netlist of its own ports, named as the top's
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

    # Drop the derates, which the view's arcs already carry
    set file [open $signed_off]
    set text [read $file]
    close $file
    regsub -all -line {^\s*set_timing_derate\s.*$} $text "# derate held in the view" text
    set readback_sdc $work/xbar_func_readback.sdc
    set file [open $readback_sdc w]
    puts -nonewline $file $text
    close $file
    set ::clock_tree_built 1
    read_sdc $readback_sdc
} else {
    error "port slack: HANDOFF_SOURCE must be layout or view, not $source"
}

# Read a port's worst path of one kind: its slack, and the clock latency on the port's side (the
# launch of an input, the capture of an output; none under a bound that ignores latency)
proc port_path {port direction delay} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    with_output_to_variable text [list report_checks $option $port -path_delay $delay -digits 3]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
        return {untimed -}
    }
    set latencies [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
    switch [llength $latencies] {
        0 { set latency 0.000 }
        4 { set latency [lindex $latencies [expr {$direction eq "input" ? 1 : 3}]] }
        default { error "port slack: [llength $latencies] clock latencies in the $delay path of [get_full_name $port]" }
    }
    return [list $slack $latency]
}

# Skip the clocks and the pins that the constraints hold constant
set skipped {cclk lclk0 lclk1 lclk2 lclk3 rclk sclk test_mode scan_en}
foreach pair {0 1 2 3 4 5 6 7} {
    lappend skipped vclk$pair
}

# Write one line a port: slacks, and the port-side latency of each bus
set rows {}
set untimed 0
set buses {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $skipped || [string match {scan_in*} $name]} continue
    set direction [get_property $port direction]
    set bus [regsub {\[\d+\]$} $name ""]
    if {![dict exists $buses $bus]} {
        lassign [port_path $port $direction max] - setup_latency
        lassign [port_path $port $direction min] - hold_latency
        dict set buses $bus [list $setup_latency $hold_latency]
    }
    set slacks {}
    foreach delay {max min} {
        set slack [get_property $port slack_$delay]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            set slack [lindex [port_path $port $direction $delay] 0]
        }
        lappend slacks [expr {$slack eq "untimed" ? $slack : [format %.3f $slack]}]
    }
    if {"untimed" in $slacks} {
        incr untimed
    }
    lappend rows [join [list $name $direction {*}$slacks {*}[dict get $buses $bus]] \t]
}
set file [open $table w]
puts $file "# xbar port slacks (ps) at $corner, func, from the $source; written by scripts/handoff_port_slack.tcl"
puts $file [join {port direction setup hold setup_port_latency hold_port_latency} \t]
puts $file [join $rows \n]
close $file
puts "port slack: [llength $rows] ports, $untimed untimed, written to $table"
