# Synchronizers' first stages off the lockup latches
#
# A lockup latch takes the chain where it changes clock domain, from the last flop of a domain's
# run. When that flop is a synchronizer's first stage, the stage feeds the latch as well as its
# second stage, which sign-off's crossing check fails. The stitch moves such a stage to the start
# of its run, but a run that ends in two first stages keeps one at its end (run xbar_20:
# u_link3.u_receive.u_freed_sync.stage1[0] fed scan_lockup_7_21). A stitch-time cure moved the
# whole top on (run xbar_21, -157.7 ps at detailed route against -59.4), so the routed layout
# moves the flop before the run's last first stages to the run's end instead: P, X, S1, S0,
# latch becomes P, S1, S0, X, latch, by moving three load pins between three nets, and global
# routing routes the nets again.

# Return the flop whose output reaches a pin's net through buffers and delay cells, or ""
proc scan_fix_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [scan_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL"} {
            return $inst
        }
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Return the swaps to make, one list each: latch, the first of the first stages that end the
# latch's run, and the flop before them
proc scan_fix_find {} {
    set block [ord::get_db_block]
    set swaps {}
    foreach latch [$block getInsts] {
        if {![string match scan_lockup_* [$latch getName]]} continue
        set stage [scan_fix_source [$latch findITerm D]]
        if {$stage eq "" || ![scan_is_first_stage $stage]} continue
        # Go back over the first stages that end the run, to the flop before them
        set root [scan_clock_root [$stage findITerm CLK]]
        set before [scan_fix_source [$stage findITerm SI]]
        for {set count 0} {$count < 16 && $before ne "" && [scan_is_first_stage $before]} {incr count} {
            set stage $before
            set before [scan_fix_source [$stage findITerm SI]]
        }
        if {$before eq "" || [scan_is_first_stage $before]} {
            error "scan_fix: no flop to swap with [$stage getName] ahead of [$latch getName]"
        }
        if {[scan_clock_root [$before findITerm CLK]] ne $root || [scan_clock_root [$stage findITerm CLK]] ne $root} {
            error "scan_fix: [$before getName] ahead of [$stage getName] is on another clock"
        }
        lappend swaps [list $latch $stage $before]
    }
    return $swaps
}

# Make the swaps: the first of the run's last first stages takes the earlier flop's scan input,
# the earlier flop takes the latch's, and the latch takes that first stage's
proc scan_fix_swap {swaps} {
    foreach swap $swaps {
        lassign $swap latch stage before
        set latch_d [$latch findITerm D]
        set stage_si [$stage findITerm SI]
        set before_si [$before findITerm SI]
        set net_a [$before_si getNet]
        set net_b [$stage_si getNet]
        set net_c [$latch_d getNet]
        $stage_si disconnect
        $before_si disconnect
        $latch_d disconnect
        $stage_si connect $net_a
        $before_si connect $net_c
        $latch_d connect $net_b
        puts "scan_fix: [$stage getName] now ahead of [$before getName] and [$latch getName]"
    }
}

# Chain ends near the mean clock arrival
#
# In the functional mode the eight scan_out ports are timed from CCLK, and sign-off holds the
# register behind each port within 5% of the period (35.45 ps) of the clock's mean arrival. The
# stitch picks each chain's last flop by place, and on run xbar_20 the end of chain 3 took CCLK
# 40.0 ps after the mean. With the tree built, each chain whose last flop lies more than a bound
# from the mean takes as its last flop the nearest flop of its last run that lies within a
# tighter bound, moved there by the same three-pin swap.

# Return the port register of a scan output and the load pin through which it reaches the port
proc scan_fix_port_register {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set pin ""
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [scan_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL"} {
            return [list $inst $pin]
        }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
        set pin [$inst findITerm A]
        set net [$pin getNet]
    }
    error "scan_fix: no register behind $port"
}

# Return a flop's clock arrival (ps, midway between early and late) less the mean
proc scan_fix_offset {inst clock corner mean} {
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    return [expr {[tree_arrival $name/CLK $clock $corner] - $mean}]
}

# Find the swaps that bring each chain's end within bound (ps) of the mean, choosing among the
# last run's flops within target (ps); return one list each: end, chosen flop, the flop after
# it, the port-side pin
proc scan_fix_find_ends {ports clock corner bound target} {
    set mean [register_mean $clock $corner]
    set swaps {}
    foreach port $ports {
        lassign [scan_fix_port_register $port] last pin
        if {$pin eq ""} {
            error "scan_fix: $port is driven by its register directly"
        }
        set offset [scan_fix_offset $last $clock $corner $mean]
        if {abs($offset) <= $bound} continue
        set root [scan_clock_root [$last findITerm CLK]]
        lassign [$last getLocation] x0 y0
        set best ""
        set after $last
        set flop [scan_fix_source [$last findITerm SI]]
        for {set count 0} {$count < 400 && $flop ne ""} {incr count} {
            if {[scan_clock_root [$flop findITerm CLK]] ne $root} break
            if {![scan_is_first_stage $flop]
                    && abs([scan_fix_offset $flop $clock $corner $mean]) <= $target} {
                lassign [$flop getLocation] x y
                set distance [expr {abs($x - $x0) + abs($y - $y0)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $flop $after]
                }
            }
            set after $flop
            set flop [scan_fix_source [$flop findITerm SI]]
        }
        if {$best eq ""} {
            error [format "scan_fix: no flop of the last run of %s within %.1f ps of the mean" $port $target]
        }
        lassign $best - flop after
        puts [format "scan_fix: %s ends on %s at %+.1f ps from the mean; %s at %+.1f ps takes its place" \
            $port [$last getName] $offset [$flop getName] [scan_fix_offset $flop $clock $corner $mean]]
        lappend swaps [list $last $flop $after $pin]
    }
    return $swaps
}

# Move each chosen flop to its chain's end: the flop after it takes its scan input, it takes the
# end's output, and the port side takes its output
proc scan_fix_swap_ends {swaps} {
    foreach swap $swaps {
        lassign $swap last flop after pin
        set flop_si [$flop findITerm SI]
        set after_si [$after findITerm SI]
        set net_a [$flop_si getNet]
        set net_b [$after_si getNet]
        set net_c [$pin getNet]
        $flop_si disconnect
        $after_si disconnect
        $pin disconnect
        $after_si connect $net_a
        $flop_si connect $net_c
        $pin connect $net_b
    }
}
