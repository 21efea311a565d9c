# Delay cells for the shift-mode hold misses of a routed level (the top, and the partition under the top's pin skew)

# Read a corner's table of shift-mode hold (endpoint, startpoint, slack in ps) as a dict
proc shift_pad_read {table} {
    if {![file exists $table]} {
        error "shift_pad: no table $table"
    }
    set found {}
    set file [open $table]
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string match #* $line] || [string match endpoint\t* $line]} continue
        set fields [split $line \t]
        if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
            error "shift_pad: unparsed line in $table: $line"
        }
        lassign $fields end start slack
        if {![dict exists $found $end] || $slack < [dict get $found $end]} {
            dict set found $end $slack
        }
    }
    close $file
    return $found
}

# Early delay of a delay cell at a scene, the lesser of its rising and falling arcs, derated
# as the constraints derate early cell delays
proc shift_pad_delay {inst scene} {
    set name [get_full_name $inst]
    with_output_to_variable text [list report_dcalc -from [get_pins $name/A] -to [get_pins $name/Y] \
        -scene $scene -min -digits 3]
    set delays [regexp -all -inline {Delay = (-?[0-9.]+)} $text]
    if {![llength $delays]} {
        error "shift_pad: no delay of $name at $scene"
    }
    set least [tcl::mathfunc::min {*}[lmap {- value} $delays { set value }]]
    return [expr {0.95 * $least}]
}

# The load pin of a startpoint's net through which the startpoint reaches an endpoint's
# instance, or "" where no one such pin is found within a few gates
proc shift_pad_source_pin {start end} {
    # The database escapes a bus bit's brackets in instance names, the timer does not
    set block [ord::get_db_block]
    set escape {[ \\[ ] \\]}
    set start_inst [$block findInst [string map $escape [string range $start 0 [expr {[string last / $start] - 1}]]]]
    set end_name [string map $escape [string range $end 0 [expr {[string last / $end] - 1}]]]
    if {$start_inst eq "NULL"} {
        return ""
    }
    set net [[$start_inst findITerm [string range $start [expr {[string last / $start] + 1}] end]] getNet]
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        if {[shift_pad_reaches [$load getInst] $end_name 12]} {
            lappend found [string map {\\[ [ \\] ]} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}
proc shift_pad_reaches {inst target depth} {
    if {[$inst getName] eq $target} {
        return 1
    }
    if {$depth == 0 || [[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} {
        return 0
    }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && [shift_pad_reaches [$load getInst] $target [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# The target (ps) of an endpoint: targets is one number for all, or a list of glob patterns
# and targets, the first pattern that matches the endpoint giving its target
proc shift_pad_target {targets end} {
    if {[llength $targets] == 1} {
        return $targets
    }
    foreach {pattern target} $targets {
        if {[string match $pattern $end]} {
            return $target
        }
    }
    error "shift_pad: no target for $end"
}

# Pad every register pin of the tables whose shift hold is under its target at a corner. With
# a setup guard (ps), an endpoint whose functional setup slack at SS would fall under the guard
# once padded gets its delay cells on the startpoint's branch towards it instead, so that only
# the shift path through that branch is delayed.
proc shift_pad {targets tables {setup_guard ""}} {
    if {[llength $targets] != 1 && [llength $targets] % 2} {
        error "shift_pad: targets must be one number or pairs of pattern and number: $targets"
    }
    lassign $tables ss_table tt_table ff_table
    set slack [dict create SS [shift_pad_read $ss_table] TT [shift_pad_read $tt_table] FF [shift_pad_read $ff_table]]
    # Shortfall at SS, and at FF the larger of FF's and TT's
    set needs {}
    set ports {}
    foreach corner {SS TT FF} {
        dict for {end value} [dict get $slack $corner] {
            set target [shift_pad_target $targets $end]
            if {$value >= $target} continue
            if {[string first / $end] < 0} {
                dict set ports $end 1
                continue
            }
            set side [expr {$corner eq "SS" ? "SS" : "FF"}]
            set need [expr {$target - $value}]
            if {![dict exists $needs $end $side] || $need > [dict get $needs $end $side]} {
                dict set needs $end $side $need
            }
        }
    }
    puts "shift_pad: [dict size $needs] register pins under their target ($targets ps), [dict size $ports] output ports left to sign-off"
    if {$setup_guard ne ""} {
        set starts [dict create]
        foreach corner {SS TT FF} {
            set file [open [lindex $tables [lsearch {SS TT FF} $corner]]]
            foreach line [split [read $file] \n] {
                set fields [split $line \t]
                if {[llength $fields] == 3 && [dict exists $needs [lindex $fields 0]]} {
                    dict set starts [lindex $fields 0] [lindex $fields 1]
                }
            }
            close $file
        }
        set moved 0
        set kept {}
        dict for {end need} $needs {
            set slow [expr {[dict exists $need SS] ? [dict get $need SS] : 0}]
            if {[dict exists $need FF]} {
                set slow [expr {max($slow, 3.0 * [dict get $need FF])}]
            }
            set setup [get_property [get_pins [shift_pad_pattern $end]] slack_max]
            set pin ""
            if {$setup - $slow < $setup_guard && [dict exists $starts $end]} {
                set pin [shift_pad_source_pin [dict get $starts $end] $end]
            }
            if {$pin eq ""} {
                set pin $end
            } else {
                incr moved
            }
            dict for {side value} $need {
                if {![dict exists $kept $pin $side] || $value > [dict get $kept $pin $side]} {
                    dict set kept $pin $side $value
                }
            }
        }
        puts "shift_pad: $moved endpoints padded on their startpoint's branch, [dict size $kept] pins to pad"
        set needs $kept
    }
    # Cells by size; a round puts the smallest that its nominal delay says will do, or the largest
    set cells {HB1xp67_ASAP7_75t_R 11 HB2xp67_ASAP7_75t_R 18 HB3xp67_ASAP7_75t_R 26 HB4xp67_ASAP7_75t_R 34}
    set left $needs
    set count 0
    set chains {}
    set rules $::kit_dir/rcx_patterns.rules
    for {set round 1} {$round <= 5 && [dict size $left]} {incr round} {
        set placed {}
        dict for {end need} $left {
            set pin [get_pins -quiet [shift_pad_pattern $end]]
            if {[llength $pin] != 1} {
                error "shift_pad: endpoint $end is no single pin of the layout"
            }
            set fast [expr {[dict exists $need FF] ? [dict get $need FF] : 0}]
            if {[dict exists $need SS]} {
                set fast [expr {max($fast, [dict get $need SS] / 2.0)}]
            }
            set chosen ""
            foreach {cell nominal} $cells {
                set chosen $cell
                if {$nominal >= $fast} break
            }
            set name shift_pad_$count
            set inst [insert_buffer -buffer_cell $chosen -load_pins $pin -buffer_name $name -net_name ${name}_net]
            dict lappend chains $end $inst
            lappend placed $end $inst
            incr count
        }
        shift_pad_legalize
        flow_extract $rules
        # Take off what each new cell gives; keep the pins still short
        set next {}
        foreach {end inst} $placed {
            set need [dict get $left $end]
            set short 0
            foreach side {SS FF} {
                if {![dict exists $need $side]} continue
                set rest [expr {[dict get $need $side] - [shift_pad_delay $inst $side]}]
                dict set need $side $rest
                if {$rest > 0} {
                    set short 1
                }
            }
            if {$short} {
                dict set next $end $need
            }
        }
        puts "shift_pad: round $round put [expr {[llength $placed] / 2}] cells, [dict size $next] pins still short"
        set left $next
    }
    if {[dict size $left]} {
        error "shift_pad: [dict size $left] pins still short after five rounds: [dict keys $left]"
    }
    set padded [get_cells shift_pad_*]
    set_dont_touch $padded
    # Write what was padded, with the functional setup slack left at each pin
    set file [open $::report_dir/5_3_eco_shift_pad.tsv w]
    puts $file "# delay cells on shift-mode hold misses, target $targets ps; written by flow/lib/shift_pad.tcl"
    puts $file [join {endpoint need_SS_ps need_FF_ps cells func_setup_slack_ps} \t]
    dict for {end need} $needs {
        set ss [expr {[dict exists $need SS] ? [format %.1f [dict get $need SS]] : "-"}]
        set ff [expr {[dict exists $need FF] ? [format %.1f [dict get $need FF]] : "-"}]
        set masters [lmap inst [dict get $chains $end] { get_property $inst ref_name }]
        set setup [get_property [get_pins [shift_pad_pattern $end]] slack_max]
        puts $file [join [list $end $ss $ff [join $masters ,] [format %.1f $setup]] \t]
    }
    close $file
    puts "shift_pad: $count delay cells on [dict size $needs] pins"
}

# A pin's name as a pattern that matches it alone: brackets are bus bits, not character classes
proc shift_pad_pattern {name} {
    string map {[ \\[ ] \\]} $name
}

# Legalize the delay cells alone, with every other cell held where it is routed
proc shift_pad_legalize {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match shift_pad_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
