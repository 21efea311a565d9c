# Clock buffers in front of a partition copy's early shift-clock pin
#
# The partition closes its crossings for any shift-clock arrival at its three pins within the
# window (constraints/vault_pair_shift_window.tcl); each corner's shift timing of the routed top
# (flow/xbar/shift_hold.tcl) lists every copy's spreads against it. Where a pair of a copy's pins
# comes within the target of its window, the launching pin, which SCLK reaches too early, gets
# clock buffers in front of it until their early delay covers the shortfall, at SS and, at FF,
# also TT's, since a buffer is slower at TT than at FF. The pins that the delayed pin captures
# from must keep the target with the buffers' late delay, at SS and at FF, and at TT with SS's,
# or the stage stops. A core or ring pin's buffers delay the pin in the functional mode too, where
# the routed repair that follows times them. A vault pin's buffers go on its vault mux's SCLK leg,
# which the functional clock does not pass, and their delay is the cells' own.

# Read a corner's window table as a dict: {copy launch capture} -> margin (ps)
proc window_pad_read {table} {
    if {![file exists $table]} {
        error "window_pad: no table $table"
    }
    set found [dict create]
    set file [open $table]
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string match #* $line] || [string match copy\t* $line]} continue
        set fields [split $line \t]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            error "window_pad: unparsed line in $table: $line"
        }
        lassign $fields copy launch capture - - margin
        dict set found [list $copy $launch $capture] $margin
    }
    close $file
    if {[dict size $found] != 48} {
        error "window_pad: [dict size $found] pairs in $table, not 48"
    }
    return $found
}

# Early and late arrival (ps) of a pin's functional clock at a corner
proc window_pad_arrival {pin corner} {
    lassign [split $pin /] copy pin_name
    switch $pin_name {
        cclk { set clock CCLK }
        rclk { set clock RCLK }
        vclk { set clock VCLK[string index $copy end] }
        default { error "window_pad: $pin is no partition clock pin" }
    }
    return [clock_arrival_at $pin $clock $corner]
}

proc window_pad {target tables cell {leg_cell BUFx2_ASAP7_75t_SL}} {
    lassign $tables ss_table tt_table ff_table
    set margins [dict create SS [window_pad_read $ss_table] TT [window_pad_read $tt_table] FF [window_pad_read $ff_table]]

    # What each pin needs (early delay) and can take (late delay), by corner
    set needs [dict create]
    set room [dict create]
    foreach corner {SS TT FF} {
        dict for {key margin} [dict get $margins $corner] {
            lassign $key copy launch capture
            set need [expr {$target - $margin}]
            if {$need > 0} {
                set side [expr {$corner eq "SS" ? "SS" : "FF"}]
                set pin $copy/$launch
                if {![dict exists $needs $pin $side] || $need > [dict get $needs $pin $side]} {
                    dict set needs $pin $side $need
                }
            }
            set pin $copy/$capture
            set left [expr {$margin - $target}]
            if {![dict exists $room $pin $corner] || $left < [dict get $room $pin $corner]} {
                dict set room $pin $corner $left
            }
        }
    }
    puts "window_pad: [dict size $needs] partition pins within $target ps of their window"
    set file [open $::report_dir/5_3_eco_window_pad.tsv w]
    puts $file "# clock buffers on partition pins within $target ps of their shift window; written by flow/xbar/window_pad.tcl"
    puts $file [join {pin need_SS_ps need_FF_ps cells early_SS_ps late_SS_ps early_FF_ps late_FF_ps} \t]
    if {![dict size $needs]} {
        close $file
        return 0
    }

    flow_extract $::kit_dir/rcx_patterns.rules
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set before [dict create]
    dict for {pin need} $needs {
        foreach corner {SS FF} {
            dict set before $pin $corner [window_pad_arrival $pin $corner]
        }
    }

    # Rounds of one buffer a short pin, each next to the pin just outside the partition
    set left $needs
    set count 0
    set cells [dict create]
    set added [dict create]
    for {set round 1} {$round <= 4 && [dict size $left]} {incr round} {
        dict for {pin need} $left {
            lassign [split $pin /] copy pin_name
            if {$pin_name eq "vclk"} {
                # A vault pin's pad goes on its mux's SCLK leg, which only the shift mode passes
                set mux [tree_mux vclk[string index $copy end]]
                lassign [[$mux findITerm B1] getAvgXY] - x y
                set name window_pad_$count
                # The clock stage holds the muxes and their SCLK legs
                set leg_net [get_nets -of_objects [get_pins "[$mux getName]/B1"]]
                unset_dont_touch [get_cells [$mux getName]]
                unset_dont_touch $leg_net
                set buffer [insert_buffer -buffer_cell $leg_cell -load_pins [get_pins "[$mux getName]/B1"] \
                    -location [list [expr {double($x) / $units}] [expr {double($y) / $units + 1.0}]] \
                    -buffer_name $name -net_name ${name}_net]
                set_dont_touch [get_cells [$mux getName]]
                set_dont_touch $leg_net
                if {[catch {get_full_name $buffer} buffer_name]} {
                    set buffer_name [$buffer getName]
                }
                dict lappend cells $pin $buffer_name
                incr count
                continue
            }
            set inst [$block findInst $copy]
            set box [$inst getBBox]
            set iterm [$inst findITerm $pin_name]
            lassign [$iterm getAvgXY] - x y
            set gaps [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
                [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
            set edge [lindex [lsort -stride 2 -integer -index 0 $gaps] 1]
            set step [expr {2 * $units}]
            switch $edge {
                west { set x [expr {[$box xMin] - $step}] }
                east { set x [expr {[$box xMax] + $step}] }
                south { set y [expr {[$box yMin] - $step}] }
                north { set y [expr {[$box yMax] + $step}] }
            }
            set name window_pad_$count
            set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                -buffer_name $name -net_name ${name}_net]
            # The command may append a number to the name
            if {[catch {get_full_name $buffer} buffer_name]} {
                set buffer_name [$buffer getName]
            }
            dict lappend cells $pin $buffer_name
            incr count
        }
        window_pad_legalize
        flow_extract $::kit_dir/rcx_patterns.rules
        set next [dict create]
        dict for {pin need} $left {
            set short 0
            foreach corner {SS FF} {
                if {[string match */vclk $pin]} {
                    # The functional clock does not pass the SCLK leg: take the cells' early delays,
                    # and their late ones by the constraints' derates
                    set early 0.0
                    foreach name [dict get $cells $pin] {
                        set early [expr {$early + [shift_pad_delay [get_cells $name] $corner]}]
                    }
                    dict set added $pin $corner [list $early [expr {$early / 0.95 * 1.05}]]
                    continue
                }
                lassign [dict get $before $pin $corner] early0 late0
                lassign [window_pad_arrival $pin $corner] early late
                dict set added $pin $corner [list [expr {$early - $early0}] [expr {$late - $late0}]]
            }
            if {[dict exists $need SS] && [lindex [dict get $added $pin SS] 0] < [dict get $need SS]} {
                set short 1
            }
            if {[dict exists $need FF] && [lindex [dict get $added $pin FF] 0] < [dict get $need FF]} {
                set short 1
            }
            if {$short} {
                dict set next $pin $need
            }
        }
        puts "window_pad: round $round, [dict size $next] pins still short"
        set left $next
    }
    if {[dict size $left]} {
        close $file
        error "window_pad: [dict size $left] pins still short after four rounds: [dict keys $left]"
    }

    # The delayed pins must leave their other pairs the target
    dict for {pin need} $needs {
        lassign [dict get $added $pin SS] early_ss late_ss
        lassign [dict get $added $pin FF] early_ff late_ff
        foreach {corner late} [list SS $late_ss TT $late_ss FF $late_ff] {
            if {[dict exists $room $pin $corner] && $late > [dict get $room $pin $corner]} {
                close $file
                error [format "window_pad: %s delayed by %.1f ps at %s, where its window leaves %.1f ps" \
                    $pin $late $corner [dict get $room $pin $corner]]
            }
        }
        set ss [expr {[dict exists $need SS] ? [format %.1f [dict get $need SS]] : "-"}]
        set ff [expr {[dict exists $need FF] ? [format %.1f [dict get $need FF]] : "-"}]
        set masters [lmap name [dict get $cells $pin] { get_property [get_cells $name] ref_name }]
        puts $file [join [list $pin $ss $ff [join $masters ,] {*}[lmap value [list $early_ss $late_ss $early_ff $late_ff] { format %.1f $value }]] \t]
        puts [format "window_pad: %s delayed by %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" $pin $early_ss $late_ss $early_ff $late_ff]
    }
    close $file
    set_dont_touch [get_cells window_pad_*]
    # The shift-only delay that each vault clock's registers at the top take from its pad, at SS
    set ::window_pad_legs [dict create]
    dict for {pin need} $needs {
        if {[string match */vclk $pin]} {
            dict set ::window_pad_legs [string index [lindex [split $pin /] 0] end] [lindex [dict get $added $pin SS] 1]
        }
    }
    return $count
}

# Legalize the clock buffers alone, with every other cell held where it is routed
proc window_pad_legalize {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match window_pad_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
