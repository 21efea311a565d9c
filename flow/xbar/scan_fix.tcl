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
