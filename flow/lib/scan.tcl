# Scan insertion on the database

# Return the net of a block port, made if the port has none
proc scan_port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    if {$term eq "NULL" || $term eq ""} {
        error "scan: no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# Return the driving instance pin of a net, or an empty string
proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Return the clock port behind a register's clock pin, through buffers, inverters and gates. At
# an AND-OR clock mux the functional clock on A1 is followed, so that a register keeps the
# domain of its functional root, not the shift clock on B1.
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set next ""
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A A1}} {
                set next $input
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Swap every flip-flop that has a scan twin for it, by name (DFFHQNx2 becomes SDFHx2 of the
# same threshold), keep its connections and tie its scan enable to the given port
proc scan_swap_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [scan_port_net $enable_port]
    set count 0
    foreach inst [$block getInsts] {
        set old [[$inst getMaster] getName]
        if {![regsub {^DFFHQN(x[0-9])_ASAP7_75t_(L|R|SL)$} $old {SDFH\1_ASAP7_75t_\2} new]} continue
        set master [$db findMaster $new]
        if {$master eq "NULL" || $master eq ""} {
            error "scan: no master $new"
        }
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && $net ne ""} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $master $name]
        foreach {pin net} $pins {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $enable
        incr count
    }
    puts "scan: swapped $count flip-flops"
    return $count
}

# Tell whether a register may not end a chain: the first stage of a synchronizer, whose output
# must reach nothing but the second stage
proc scan_is_first_stage {inst} {
    return [string match *stage1* [$inst getName]]
}

# Order registers by place: bands of rows, west to east and back in turn
proc scan_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along [$inst getName] $inst]
    }
    set keyed [lsort -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed { lindex $item 3 }]
}

# Remove what drove a net that was taken off a port: tie cells and buffers left with no reader
proc scan_sweep {net} {
    set block [ord::get_db_block]
    while {$net ne "" && [llength [$net getBTerms]] == 0} {
        set readers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr readers
            }
        }
        if {$readers} {
            return
        }
        set driver [scan_driver $net]
        set next ""
        if {$driver ne ""} {
            set inst [$driver getInst]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [$input getNet] ne ""} {
                    set next [$input getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# Stitch all scan flops into as many chains as there are port pairs, by clock domain and
# place. Domains follow each other in the given order of clock ports, so that a chain
# changes domain at most where one ends, and every change passes a lockup latch clocked by
# the domain that launches. A chain never ends on a synchronizer's first stage.
proc scan_stitch {in_ports out_ports domains lockup band} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set lockup_master [[ord::get_db] findMaster $lockup]

    # Group the scan flops by the clock port that drives them
    foreach domain $domains {
        set members($domain) {}
    }
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set root [scan_clock_root [$inst findITerm CLK]]
        if {![info exists members($root)]} {
            error "scan: [$inst getName] is clocked from '$root', which is no listed domain"
        }
        lappend members($root) $inst
    }
    set order {}
    foreach domain $domains {
        foreach inst [scan_order $members($domain) [expr {$band * $units}]] {
            lappend order [list $domain $inst]
        }
        puts "scan: [llength $members($domain)] flops on $domain"
    }

    # Cut the order into chains of equal length
    set chains [llength $in_ports]
    set total [llength $order]
    set latches 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set links [lrange $order $first $last]

        # Move a synchronizer's first stage away from the end of the chain
        set end [expr {[llength $links] - 1}]
        for {set at $end} {$at > 0 && [scan_is_first_stage [lindex $links $at 1]]} {incr at -1} {}
        if {$at != $end} {
            set links [concat [lrange $links 0 [expr {$at - 1}]] [lrange $links [expr {$at + 1}] end] [list [lindex $links $at]]]
        }

        # Wire scan_in, each flop's output to the next one's scan input, and scan_out
        set source [scan_port_net [lindex $in_ports $chain]]
        set source_domain ""
        set source_clock ""
        foreach link $links {
            lassign $link domain inst
            if {$source_domain ne "" && $domain ne $source_domain} {
                set name "scan_lockup_${chain}_$latches"
                set latch [odb::dbInst_create $block $lockup_master $name]
                set output [odb::dbNet_create $block ${name}_q]
                [$latch findITerm D] connect $source
                [$latch findITerm CLK] connect $source_clock
                [$latch findITerm Q] connect $output
                $latch setLocation {*}[$inst getLocation]
                $latch setPlacementStatus PLACED
                set source $output
                incr latches
            }
            [$inst findITerm SI] connect $source
            set output [[$inst findITerm QN] getNet]
            if {$output eq "NULL" || $output eq ""} {
                set output [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $output
            }
            set source $output
            set source_domain $domain
            set source_clock [[$inst findITerm CLK] getNet]
        }
        set port [$block findBTerm [lindex $out_ports $chain]]
        set old [$port getNet]
        $port disconnect
        $port connect $source
        if {$old ne "NULL" && $old ne ""} {
            scan_sweep $old
        }
        puts "scan: chain $chain has [llength $links] flops, [lindex $in_ports $chain] to [lindex $out_ports $chain]"
    }
    puts "scan: $latches lockup latches"
}
