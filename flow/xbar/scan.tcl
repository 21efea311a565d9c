# Crossbar top, scan chains

# Return the clock pin that each scan port of the partition is timed on, from its timing view
proc partition_scan_clocks {view} {
    set file [open $view]
    set text [read $file]
    close $file
    set clocks {}
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
        if {[regexp {^scan_(in|out)\[\d+\]$} $pin] && ![dict exists $clocks $pin]
                && [regexp {related_pin : "(\w+)"} $line -> clock]} {
            dict set clocks $pin $clock
        }
    }
    return $clocks
}

# Return the net at an instance pin, made if the pin has none
proc scan_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
        $iterm connect $net
    }
    return $net
}

# Cut a list into parts of the given sizes, in order
proc scan_cut {items sizes} {
    set parts {}
    set at 0
    foreach size $sizes {
        lappend parts [lrange $items $at [expr {$at + $size - 1}]]
        incr at $size
    }
    return $parts
}

# Stitch the top's eight chains
# Chain c runs from scan_in[c] through a share of the link flops, the four chains of partition c,
# a share of the ring flops, the vault strip of partition c and a share of the core flops to
# scan_out[c]. Every chain ends on core flops, on whose clock the scan outputs are timed in
# functional mode. The partition's own chains follow each other in their domains (core, core,
# core to vault, vault to ring), so the partition needs no latch between them; everywhere else a
# change of domain passes a lockup latch clocked like the register that launches into it.
proc xbar_scan_stitch {view lockup band} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set lockup_master [[ord::get_db] findMaster $lockup]
    set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
    set enable [[$block findBTerm scan_en] getNet]
    set chains 8

    # Group the top's scan flops by the clock port that drives them
    set domains {cclk rclk lclk0 lclk1 lclk2 lclk3 vclk0 vclk1 vclk2 vclk3 vclk4 vclk5 vclk6 vclk7}
    foreach domain $domains {
        set members($domain) {}
    }
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set root [scan_clock_root [$inst findITerm CLK]]
        if {![info exists members($root)]} {
            error "scan: [$inst getName] is clocked from '$root', which is no top clock"
        }
        lappend members($root) $inst
    }
    set total 0
    foreach domain $domains {
        set members($domain) [scan_order $members($domain) [expr {$band * $units}]]
        incr total [llength $members($domain)]
        puts "scan: [llength $members($domain)] flops on $domain"
    }

    # Share the link and ring flops out, and give each chain core flops up to an equal length
    set ring [scan_cut $members(rclk) [lmap chain {0 1 2 3 4 5 6 7} {
        expr {($chain + 1) * [llength $members(rclk)] / $chains - $chain * [llength $members(rclk)] / $chains}
    }]]
    for {set link 0} {$link < 4} {incr link} {
        set half [expr {[llength $members(lclk$link)] / 2}]
        set link_share([expr {2 * $link}]) [lrange $members(lclk$link) 0 [expr {$half - 1}]]
        set link_share([expr {2 * $link + 1}]) [lrange $members(lclk$link) $half end]
    }
    set sizes {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set own [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
        set other [expr {[llength $link_share($chain)] + [llength [lindex $ring $chain]] + [llength $members(vclk$chain)]}]
        if {$own < $other} {
            error "scan: chain $chain has no room for core flops"
        }
        lappend sizes [expr {$own - $other}]
    }
    set core [scan_cut $members(cclk) $sizes]

    # Read the partition's chain ends
    set clocks [partition_scan_clocks $view]
    for {set k 0} {$k < 4} {incr k} {
        if {![dict exists $clocks "scan_in\[$k\]"] || ![dict exists $clocks "scan_out\[$k\]"]} {
            error "scan: the partition's view gives no clock for chain $k"
        }
    }

    set latches 0
    set swept {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set pair [$block findInst u_pair$chain]

        # List the chain's links: {flop root clock-net instance} or {partition in-root out-root out-net k}
        set links {}
        foreach segment [list $link_share($chain) {} [lindex $ring $chain] $members(vclk$chain) [lindex $core $chain]] \
                name {link partition ring vault core} {
            if {$name eq "partition"} {
                for {set k 0} {$k < 4} {incr k} {
                    set in_pin [dict get $clocks "scan_in\[$k\]"]
                    set out_pin [dict get $clocks "scan_out\[$k\]"]
                    set in_root [scan_clock_root [$pair findITerm $in_pin]]
                    set out_root [scan_clock_root [$pair findITerm $out_pin]]
                    lappend links [list partition $in_root $out_root [[$pair findITerm $out_pin] getNet] $k]
                }
                continue
            }
            foreach inst $segment {
                lappend links [list flop [scan_clock_root [$inst findITerm CLK]] [[$inst findITerm CLK] getNet] $inst]
            }
        }

        # Move a synchronizer's first stage away from the end of the chain
        set end [expr {[llength $links] - 1}]
        for {set at $end} {$at > 0 && [lindex $links $at 0] eq "flop" && [scan_is_first_stage [lindex $links $at 3]]} {incr at -1} {}
        if {$at != $end} {
            set links [concat [lrange $links 0 [expr {$at - 1}]] [lrange $links [expr {$at + 1}] end] [list [lindex $links $at]]]
        }

        # Move a synchronizer's first stage away from the end of its domain's run, where it would
        # feed a lockup latch, to the start of that run
        set at 0
        while {$at < [llength $links] - 1} {
            set link [lindex $links $at]
            if {[lindex $link 0] eq "flop" && [lindex $link 1] ne [lindex $links [expr {$at + 1}] 1]
                    && [scan_is_first_stage [lindex $link 3]]} {
                set start $at
                while {$start > 0 && [lindex $links [expr {$start - 1}] 0] eq "flop"
                        && [lindex $links [expr {$start - 1}] 1] eq [lindex $link 1]} {
                    incr start -1
                }
                if {$start < $at && ![scan_is_first_stage [lindex $links $start 3]]} {
                    set links [linsert [lreplace $links $at $at] $start $link]
                    puts "scan: [[lindex $link 3] getName] moved to the start of its domain's run in chain $chain"
                }
            }
            incr at
        }

        # Wire scan_in, each link to the next and scan_out, with a latch at each change of domain
        set source [scan_port_net "scan_in\[$chain\]"]
        set source_root ""
        set source_clock ""
        set count 0
        foreach link $links {
            lassign $link kind root
            if {$kind eq "flop"} {
                set inst [lindex $link 3]
                set location [$inst getLocation]
            } else {
                set iterm [$pair findITerm "scan_in\[[lindex $link 4]\]"]
                lassign [$iterm getAvgXY] - x y
                set location [list $x $y]
            }
            if {$source_root ne "" && $root ne $source_root} {
                set name "scan_lockup_${chain}_$latches"
                set latch [odb::dbInst_create $block $lockup_master $name]
                set output [odb::dbNet_create $block ${name}_q]
                [$latch findITerm D] connect $source
                [$latch findITerm CLK] connect $source_clock
                [$latch findITerm Q] connect $output
                $latch setLocation {*}$location
                $latch setPlacementStatus PLACED
                set source $output
                incr latches
            }
            if {$kind eq "flop"} {
                [$inst findITerm SI] connect $source
                set source [scan_pin_net $inst QN]
                set source_root $root
                set source_clock [lindex $link 2]
                incr count
            } else {
                lassign $link - in_root out_root out_clock k
                set iterm [$pair findITerm "scan_in\[$k\]"]
                set tie [$iterm getNet]
                if {$tie ne "NULL" && $tie ne ""} {
                    $iterm disconnect
                    lappend swept $tie
                }
                # Hold the partition's scan input low outside shift, as the RTL ties it, so that
                # the last top flop's functional toggles stay out of the partition
                set gate [odb::dbInst_create $block $gate_master "scan_gate_${chain}_$k"]
                set gated [odb::dbNet_create $block "scan_gate_${chain}_${k}_y"]
                [$gate findITerm A] connect $source
                [$gate findITerm B] connect $enable
                [$gate findITerm Y] connect $gated
                $gate setLocation {*}$location
                $gate setPlacementStatus PLACED
                $iterm connect $gated
                set source [scan_pin_net $pair "scan_out\[$k\]"]
                set source_root $out_root
                set source_clock $out_clock
            }
        }
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $source
        if {$old ne "NULL" && $old ne ""} {
            lappend swept $old
        }
        puts "scan: chain $chain has $count top flops and the four chains of u_pair$chain, scan_in\[$chain\] to scan_out\[$chain\]"
    }

    # Remove the ties that held the partitions' scan inputs and the scan outputs
    foreach net [lsort -unique $swept] {
        scan_sweep $net
    }
    puts "scan: $latches lockup latches"
}
