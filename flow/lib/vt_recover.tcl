# Threshold recovery on slack

# Return the instances of the clock network: every cell reached from a clock source through
# cells that are not registers or macros, clock gates and muxes among them
proc vt_clock_cells {} {
    set block [ord::get_db_block]
    set front {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set term [$block findBTerm [get_full_name $source]]
            if {$term ne "NULL" && [$term getNet] ne "NULL"} {
                lappend front [$term getNet]
            }
        }
    }
    set seen [dict create]
    set cells [dict create]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]} continue
                dict set cells [$inst getName] 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    return $cells
}

# Return the master of the next higher threshold with the same function and size, or ""
proc vt_next_master {name} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> base vt]} {
        return ""
    }
    set next [expr {$vt eq "SL" ? "L" : "R"}]
    set master [[ord::get_db] findMaster $base$next]
    if {$master eq "NULL"} {
        return ""
    }
    return $base$next
}

# Return the worst setup slack at the output pins of an instance, in ps
proc vt_instance_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Return the instances on the paths that end under a slack, for setup or hold, with every cell
# that loads a net of the path, since a swap changes the input capacitance that a driver sees
proc vt_path_cells {delay limit} {
    set cells [dict create]
    set nets [dict create]
    foreach end [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 100000 \
            -endpoint_path_count 1] {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell ne ""} {
                dict set cells [get_full_name $cell] 1
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                dict set nets [get_full_name $net] 1
            }
        }
    }
    foreach net [dict keys $nets] {
        foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
            dict set cells [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    return $cells
}

# Return the instances at pins over their slew or capacitance limit, with each pin's driver
proc vt_limit_cells {} {
    set cells [dict create]
    foreach check {-max_slew -max_capacitance} {
        with_output_to_variable text [list report_check_types $check -violators]
        foreach line [split $text \n] {
            if {![string match *VIOLATED* $line]} continue
            set pin [get_pins -quiet [lindex $line 0]]
            if {$pin eq ""} continue
            dict set cells [get_full_name [get_cells -of_objects $pin]] 1
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                dict set cells [get_full_name [get_cells -of_objects $driver]] 1
            }
        }
    }
    return $cells
}

# Raise the threshold of cells whose paths keep the setup margin, in steps from the cells with
# most slack, leaving the clock network and the held cells (a dict by database name). Each raised
# cell on a path that ends under the setup or hold margin, or on a net of such a path, or at a pin
# over its slew or capacitance limit, goes back to its first threshold for good. A flop on a long
# net can lose over 70 ps from SLVT to RVT, so the steps only choose candidates and the take-back
# decides. A raised driver's slower edge broke the slew limit at nine pins of the routed top.
proc vt_recover {setup_margin hold_margin steps {held {}}} {
    set block [ord::get_db_block]
    set clock_cells [vt_clock_cells]
    set first [dict create]
    foreach inst [$block getInsts] {
        dict set first [$inst getName] [[$inst getMaster] getName]
    }
    set frozen [dict create]
    foreach step $steps {
        report_worst_slack -max -digits 2
        set raised 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $frozen $name] || [dict exists $clock_cells $name] || [dict exists $held $name] ||
                [$inst isDoNotTouch]} continue
            set to [vt_next_master [[$inst getMaster] getName]]
            if {$to eq ""} continue
            if {[vt_instance_slack $inst] < $setup_margin + $step} continue
            replace_cell $name $to
            incr raised
        }
        puts "vt_recover: step $step ps, $raised cells raised"

        # Take back the swaps on paths under either margin until none is left
        while 1 {
            report_worst_slack -max -digits 2
            report_worst_slack -min -digits 2
            set back 0
            set suspects [dict merge [vt_path_cells max $setup_margin] [vt_path_cells min $hold_margin] [vt_limit_cells]]
            foreach name [dict keys $suspects] {
                # The timer's names lack the escapes of the database's
                set inst [$block findInst $name]
                if {$inst eq "NULL"} continue
                set key [$inst getName]
                if {![dict exists $first $key]} continue
                dict set frozen $key 1
                if {[[$inst getMaster] getName] ne [dict get $first $key]} {
                    replace_cell $name [dict get $first $key]
                    incr back
                }
            }
            puts "vt_recover: step $step ps, $back taken back"
            if {$back == 0} break
        }
    }
    set raised 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne [dict get $first [$inst getName]]} {
            incr raised
        }
    }
    puts "vt_recover: $raised cells raised in all, [dict size $clock_cells] clock cells left as they are"
    return $raised
}

# Return the registers of the shift-hold tables (endpoint pins in the first column) and those
# that match the patterns, as a dict by database name. The session times one mode, so these keep
# their threshold: a register's own hold time can grow by over 10 ps from SLVT to RVT.
proc vt_shift_registers {tables patterns} {
    set block [ord::get_db_block]
    set held [dict create]
    foreach table $tables {
        foreach end [dict keys [shift_pad_read $table]] {
            set inst [$block findInst [file dirname $end]]
            if {$inst ne "NULL"} {
                dict set held [$inst getName] 1
            }
        }
    }
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict set held [$inst getName] 1
            }
        }
    }
    return $held
}

# Return the worst slack of the given kind (max or min) at an instance's pins of one direction
proc vt_pin_slack {inst direction kind} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == $direction"] {
        set slack [get_property $pin slack_$kind]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Return the instances that drive an instance's input nets
proc vt_drivers {inst} {
    set drivers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal] && [$other getInst] ne $inst} {
                lappend drivers [$other getInst]
            }
        }
    }
    return $drivers
}

# Raise the cells that the stepped recovery left, one at a time from the most slack, and keep a
# swap only where every path through the cell and through the drivers of its inputs keeps the
# setup margin, and a register's own inputs keep the hold margin. A swap changes only the cell's
# delay, its output edge and its input capacitance, so those paths are all that it can move. The
# stepped recovery freezes a cell for good once a path through it fell under a margin, with many
# of its neighbours raised at the time; this pass finds which of them fit.
proc vt_refine {setup_margin hold_margin rounds {held {}}} {
    set block [ord::get_db_block]
    set clock_cells [vt_clock_cells]
    set first [dict create]
    foreach inst [$block getInsts] {
        dict set first [$inst getName] [[$inst getMaster] getName]
    }
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        report_worst_slack -max -digits 2
        set candidates {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $clock_cells $name] || [dict exists $held $name] || [$inst isDoNotTouch]} continue
            if {[vt_next_master [[$inst getMaster] getName]] eq ""} continue
            set slack [vt_instance_slack $inst]
            if {$slack < $setup_margin} continue
            lappend candidates [list $slack $inst]
        }
        set kept 0
        set tried 0
        foreach entry [lsort -real -decreasing -index 0 $candidates] {
            set inst [lindex $entry 1]
            set name [$inst getName]
            set from [[$inst getMaster] getName]
            set to [vt_next_master $from]
            set register [regexp {^(SDF|DFF|DHL|DLL|ICG)} $from]
            incr tried
            replace_cell $name $to
            set ok [expr {[vt_pin_slack $inst output max] >= $setup_margin}]
            if {$ok && $register} {
                set ok [expr {[vt_pin_slack $inst input max] >= $setup_margin &&
                    [vt_pin_slack $inst input min] >= $hold_margin}]
            }
            if {$ok} {
                foreach driver [vt_drivers $inst] {
                    if {[vt_pin_slack $driver output max] < $setup_margin} {
                        set ok 0
                        break
                    }
                }
            }
            if {$ok} {
                incr kept
            } else {
                replace_cell $name $from
            }
        }
        puts "vt_refine: round $round, $kept of $tried cells raised"
        incr total $kept
        if {$kept == 0} break
    }

    # Take back every raised cell at a pin over its slew or capacitance limit, with its driver
    while 1 {
        set back 0
        foreach name [dict keys [vt_limit_cells]] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            set key [$inst getName]
            if {[dict exists $first $key] && [[$inst getMaster] getName] ne [dict get $first $key]} {
                replace_cell $name [dict get $first $key]
                incr back
            }
        }
        puts "vt_refine: $back taken back at slew or capacitance limits"
        if {$back == 0} break
    }

    # Take back any raised cell on a path that still ends under a margin, such as through a
    # register's clock pin load
    while 1 {
        set back 0
        foreach name [dict keys [dict merge [vt_path_cells max $setup_margin] [vt_path_cells min $hold_margin]]] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            set key [$inst getName]
            if {[dict exists $first $key] && [[$inst getMaster] getName] ne [dict get $first $key]} {
                replace_cell $name [dict get $first $key]
                incr back
            }
        }
        puts "vt_refine: $back taken back on paths under a margin"
        if {$back == 0} break
    }
    report_worst_slack -max -digits 2
    report_worst_slack -min -digits 2
    return $total
}

# Return the cells between a level's ports and its first or last registers, those registers
# included, as a dict by database name: every cell that an input port reaches, or that reaches an
# output port, through cells that are not registers or macros. A partition's port paths are timed against budgets,
# and a slower cell on them moves the partition's timing view, whose arcs the top then meets.
proc vt_port_cells {} {
    set block [ord::get_db_block]
    set cells [dict create]
    set stop {^(SDF|DFF|DHL|DLL|ASYNC|ICG)}
    # Forward from the inputs
    set front {}
    foreach term [$block getBTerms] {
        if {[$term getIoType] eq "INPUT" && [$term getNet] ne "NULL"} {
            lappend front [$term getNet]
        }
    }
    set seen [dict create]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                dict set cells [$inst getName] 1
                if {[regexp $stop [$master getName]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    # Backward from the outputs
    set front {}
    foreach term [$block getBTerms] {
        if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {
            lappend front [$term getNet]
        }
    }
    set seen [dict create]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                dict set cells [$inst getName] 1
                if {[regexp $stop [$master getName]]} continue
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set front $next
    }
    return $cells
}
