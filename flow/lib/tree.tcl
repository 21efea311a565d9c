# Clock tree helpers for levels with clock muxes and hardened blocks

# Return the nets of a clock's tree from its port, through buffers and through the functional
# leg (A1) of AND-OR clock muxes, down to the nets at the sinks
proc tree_nets {port} {
    set block [ord::get_db_block]
    set front [list [[$block findBTerm $port] getNet]]
    set nets {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {!([regexp {^(BUF|CKBUF)} $master] || ([string match AO22* $master] && $pin eq "A1"))} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    return $nets
}

# Return a clock's arrival at a pin, midway between early and late as the port budgets take it
proc tree_arrival {pin clock corner} {
    lassign [clock_arrival_at $pin $clock $corner] early late
    expr {($early + $late) / 2}
}

# Return the arrival of a clock of each driver of the given nets, at one
# corner, as a list of {net arrival x y}. Nets driven by a port or a mux are left out: a long
# wire on them would slow the whole tree.
proc tree_taps {nets clock corner} {
    set taps {}
    foreach net $nets {
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {![regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} continue
        set arrival [tree_arrival "[$inst getName]/[[$driver getMTerm] getName]" $clock $corner]
        lassign [$inst getLocation] x y
        lappend taps [list $net $arrival $x $y]
    }
    return $taps
}

# Move one sink pin to the tree net where its clock arrives nearest the target (midway between
# early and late), at one corner.
# The offset is what the pin adds behind it (a block's own tree). Among the nets within 5 ps of
# the target the one whose driver stands nearest wins, and the three best are tried on
# estimated wires.
proc sink_to_target {iterm clock taps target offset corner} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] - sink_x sink_y
    set start [expr {[tree_arrival $pin $clock $corner] + $offset}]
    set choices {}
    foreach tap $taps {
        lassign $tap net arrival x y
        set distance [expr {double(abs($x - $sink_x) + abs($y - $sink_y)) / $units}]
        set gap [expr {abs($arrival + $offset + 0.02 * $distance - $target)}]
        lappend choices [list [expr {$gap <= 5 ? 0 : 1}] [expr {$gap <= 5 ? $distance : $gap}] $net]
    }
    set best [$iterm getNet]
    set best_gap [expr {abs($start - $target)}]
    foreach choice [lrange [lsort -real -index 1 [lsort -integer -index 0 $choices]] 0 2] {
        set net [lindex $choice 2]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
        set late [expr {[tree_arrival $pin $clock $corner] + $offset}]
        if {abs($late - $target) < $best_gap} {
            set best $net
            set best_gap [expr {abs($late - $target)}]
        }
        $iterm disconnect
        $iterm connect $old
    }
    $iterm disconnect
    $iterm connect $best
    estimate_parasitics -placement
    set late [expr {[tree_arrival $pin $clock $corner] + $offset}]
    puts [format "clock: %s on %s, its sinks at %.1f ps (were %.1f), target %.1f ps" \
        $pin [$best getName] $late $start $target]
    return $late
}

# Return the mean late arrival of a clock at the register clock pins of the level, at one corner
proc register_mean {clock corner} {
    ::clock_arrival::mean [dict get [::clock_arrival::sinks $clock] $corner]
}

# Return a block's own clock latency behind one of its clock pins, midway between the earliest
# and the latest register, from the rising tables of its timing view at the given input slew
proc block_latency {view pin slew} {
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
                set x1 [lindex $index $i]
                set y0 [lindex $values [expr {$i - 1}]]
                set y1 [lindex $values $i]
                set value [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
                break
            }
        }
        lappend found $value
    }
    expr {([lindex $found 0] + [lindex $found 1]) / 2}
}

# Delay one sink pin by buffers in front of it, placed at the pin, until its clock (with the
# offset behind it) arrives within 5 ps of the target or the next buffer would overshoot it,
# and return the arrival
proc sink_delay {iterm clock target offset corner buffer most} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] - x y
    set start [expr {[tree_arrival $pin $clock $corner] + $offset}]
    set arrival $start
    for {set count 0} {$count < $most && $arrival < $target - 5} {incr count} {
        set name "[string map {/ _} $pin]_delay_$count"
        set added [insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units + 1.0}]] \
            -buffer_name $name -net_name ${name}_net]
        estimate_parasitics -placement
        set later [expr {[tree_arrival $pin $clock $corner] + $offset}]
        if {$later > $target + 5 && $later - $target > $target - $arrival} {
            if {[catch {get_full_name $added} added_name]} {
                set added_name [$added getName]
            }
            remove_buffers [list $added_name]
            estimate_parasitics -placement
            break
        }
        set arrival $later
    }
    puts [format "clock: %s delayed by %d buffers, its sinks at %.1f ps (were %.1f), target %.1f ps" \
        $pin $count $arrival $start $target]
    return $arrival
}

# Return the clock mux whose functional leg (A1) a clock port reaches through buffers
proc tree_mux {port} {
    set block [ord::get_db_block]
    set front [list [[$block findBTerm $port] getNet]]
    for {set depth 0} {$depth < 32 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match AO22* $master] && [[$iterm getMTerm] getName] eq "A1"} {
                    return $inst
                }
                if {![regexp {^(BUF|CKBUF)} $master]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    error "clock: no clock mux behind $port"
}
