# Shift-clock window at the partition's clock pins

# Latest SCLK arrival at each pin, in ps after the earliest arrival at any of the three, by corner.
# The partition's shift constraints give each pin this window as source latency, and the top's
# window check holds every copy's pins to it (the specification's section Clocks derives it).
set shift_window {
    SS {cclk 140 vclk 130 rclk 160}
    TT {cclk 125 vclk 90 rclk 135}
    FF {cclk 115 vclk 60 rclk 125}
}

# Return the corner of the session: sign-off's, or the flow's
proc shift_window_corner {} {
    foreach name {SIGNOFF_CORNER FLOW_CORNER} {
        if {[info exists ::$name]} {
            set corner [set ::$name]
        } elseif {[info exists ::env($name)]} {
            set corner $::env($name)
        } else {
            continue
        }
        set known {SS SS TT TT FF FF slow SS typical TT fast FF}
        if {![dict exists $known $corner]} {
            error "shift window: unknown corner $corner"
        }
        return [dict get $known $corner]
    }
    error "shift window: no corner given (SIGNOFF_CORNER or FLOW_CORNER)"
}

# Return the clock pin of the partition (cclk, vclk or rclk) whose tree reaches a register pin,
# back through the tree's buffers and gates
proc shift_window_root {pin} {
    set current [get_pins $pin]
    for {set depth 0} {$depth < 64} {incr depth} {
        # The port's net carries the port's name
        set net [get_nets -of_objects $current]
        if {[get_full_name $net] in {cclk vclk rclk}} {
            return [get_full_name $net]
        }
        set driver ""
        foreach other [get_pins -of_objects $net] {
            if {[get_property $other direction] eq "output"} {
                set driver $other
            }
        }
        if {$driver eq ""} break
        set cell [get_full_name [get_cells -of_objects $driver]]
        set next [get_pins -quiet $cell/CLK]
        if {![llength $next]} {
            set next [get_pins -quiet $cell/A]
        }
        if {![llength $next]} break
        set current $next
    }
    error "shift window: no clock pin behind $pin"
}

# Return the clock pin whose registers a scan input reaches first, forward through buffers
proc shift_window_scan_root {port} {
    set net [get_nets $port]
    for {set depth 0} {$depth < 16} {incr depth} {
        set load ""
        foreach other [get_pins -of_objects $net] {
            if {[get_property $other direction] eq "input"} {
                set load $other
            }
        }
        if {$load eq ""} break
        set cell [get_full_name [get_cells -of_objects $load]]
        if {[llength [get_pins -quiet $cell/CLK]]} {
            return [shift_window_root $cell/CLK]
        }
        set output [get_pins -quiet $cell/Y]
        if {![llength $output]} break
        set net [get_nets -of_objects $output]
    }
    error "shift window: no register behind $port"
}

