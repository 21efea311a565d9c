# Shift-clock window at the partitions' clock pins
#
# Measured in a session of one corner with the top's shift constraints loaded and the wires
# extracted. The routed repair uses it to delay a copy's early pin, and the top's window check
# holds every copy to the window with it.

# Return the clock pins from a pin back to the shift clock's port, through buffers, gates and
# the SCLK leg (B1) of each clock mux, nearest first
proc shift_path {inst_name pin_name} {
    set block [ord::get_db_block]
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set path {}
    for {set depth 0} {$depth < 128} {incr depth} {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            return $path
        }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        lappend path "[$inst getName]/[[$driver getMTerm] getName]"
        set master [[$inst getMaster] getName]
        set next NULL
        foreach input [expr {[string match AO22* $master] ? {B1} : {A CLK}}] {
            if {[$inst findITerm $input] ne "NULL"} {
                set next [$inst findITerm $input]
                break
            }
        }
        if {$next eq "NULL"} break
        set iterm $next
    }
    error "no path from $inst_name/$pin_name back to the shift clock's port"
}

# Return the spread of every ordered pair of each copy's pins, one list a pair: copy, launching
# pin, capturing pin, spread (ps) and the capturing pin's window (ps). A copy or pin that cannot
# be measured raises an error.
# A crossing from one pin's registers to another's keeps its hold inside the partition when SCLK
# reaches the capturing pin, late and derated, no more than that pin's window after it reaches
# the launching pin, early and derated. The partition's shift constraints give each pin an early
# source latency of 0 and a late one of its window. The two paths' shared wiring counts early
# and late alike, so the difference of its derates at the last shared pin is taken off, as
# reconvergence pessimism removal does in timing.
proc shift_window_spreads {corner window} {
    set rows {}
    for {set pair 0} {$pair < 8} {incr pair} {
        set copy u_pair$pair
        if {![llength [get_cells -quiet $copy]]} {
            error "no partition copy $copy"
        }
        set arrival [dict create]
        set paths [dict create]
        foreach pin {cclk vclk rclk} {
            if {[catch {clock_arrival_at $copy/$pin SCLK $corner} times]} {
                error "no SCLK arrival at $copy/$pin"
            }
            dict set arrival $pin $times
            dict set paths $pin [shift_path $copy $pin]
        }
        foreach launch {cclk vclk rclk} {
            foreach capture {cclk vclk rclk} {
                if {$launch eq $capture} continue
                set shared ""
                foreach point [dict get $paths $capture] {
                    if {$point in [dict get $paths $launch]} {
                        set shared $point
                        break
                    }
                }
                set credit 0.0
                if {$shared ne ""} {
                    lassign [clock_arrival_at [string map {\\[ [ \\] ]} $shared] SCLK $corner] early late
                    set credit [expr {$late - $early}]
                }
                set spread [expr {[lindex [dict get $arrival $capture] 1] - [lindex [dict get $arrival $launch] 0] - $credit}]
                lappend rows [list $copy $launch $capture $spread [dict get $window $capture]]
            }
        }
    }
    return $rows
}
