# Clock tree helpers

# Disconnect the given clock pins of every instance of the macro masters, and return the
# {instance pin net} triples that were taken off
proc macro_clock_pins_detach {masters pins} {
    set taken {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq ""} continue
            $iterm disconnect
            lappend taken [list [$inst getName] $pin [$net getName]]
        }
    }
    puts "clock: took [llength $taken] macro clock pins off their nets"
    return $taken
}

# Connect the pins that macro_clock_pins_detach took off back to their nets
proc macro_clock_pins_attach {taken} {
    set block [ord::get_db_block]
    foreach item $taken {
        lassign $item inst_name pin net_name
        [[$block findInst $inst_name] findITerm $pin] connect [$block findNet $net_name]
    }
    puts "clock: put [llength $taken] macro clock pins back"
}

# Give every clock gate that drives macro clock pins a stronger size and a buffer beside each
# of those pins, so that one gate can reach a column of macros with sharp edges
proc macro_gate_buffers {buffer gate_master} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq ""} continue
            set driver [net_driver $net]
            if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
            set gate [$driver getInst]
            if {[[$gate getMaster] getName] ne $gate_master} {
                replace_cell [$gate getName] $gate_master
            }
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set x [expr {$x + ($x < $middle ? 3 : -3) * $units}]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            set name "macro_clock_${count}"
            insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                -buffer_name $name -net_name ${name}_net
            incr count
        }
    }
    puts "clock: $count macro clock buffers"
}

# Return the early and late arrival of a clock's rising edge at a pin, at one corner
proc clock_arrival_at {pin clock corner} {
    set object [get_pins -quiet $pin]
    if {![llength $object]} {
        set object [get_ports $pin]
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $object]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "clock: no $clock arrival at $pin"
    }
    return [list $early $late]
}

# Return the output pin that drives a net, or an empty string for a port or no driver
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Return the nets of a clock's buffer tree, from its port down to the nets at the sinks
proc clock_tree_nets {port} {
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
                if {![regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} continue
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

# Return the first register or macro clock pin behind a clock gate, through buffers
proc gate_sink {gate_name} {
    set block [ord::get_db_block]
    set net [[[$block findInst $gate_name] findITerm GCLK] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^(BUF|CKBUF)} [$master getName]]} {
                set next [[$inst findITerm Y] getNet]
            } elseif {[$master isBlock] || [$iterm isClocked]} {
                return "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {$next eq ""} break
        set net $next
    }
    error "clock: no sink behind $gate_name"
}

# Return the clock gates that drive macro clock pins, directly or through a buffer
proc macro_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq ""} continue
            set driver [net_driver $net]
            while {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
                set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
            }
            if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                lappend gates [[$driver getInst] getName]
            }
        }
    }
    return [lsort -unique $gates]
}

# Hang each of the given clock gates on the net of its clock's tree where the sinks behind
# it lead the mean register latency by the given lead, at the given corner. Among the nets
# within 5 ps of that, the one whose driver stands nearest the gate wins.
proc gates_lead {gates clock port lead corner} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set registers [::clock_arrival::mean [dict get [::clock_arrival::sinks $clock] $corner]]
    set target [expr {$registers - $lead}]
    set tree [clock_tree_nets $port]
    foreach gate_name $gates {
        set probe [gate_sink $gate_name]
        if {[catch {clock_arrival_at $probe $clock $corner}]} continue
        set gate [$block findInst $gate_name]
        set clock_pin [$gate findITerm CLK]
        set start [lindex [clock_arrival_at $probe $clock $corner] 1]
        set offset [expr {$start - [lindex [clock_arrival_at "$gate_name/CLK" $clock $corner] 1]}]
        lassign [$gate getLocation] gate_x gate_y
        set choices {}
        foreach net $tree {
            set driver [net_driver $net]
            # Leave the port's own net alone: a long wire there would slow the whole tree
            if {$driver eq ""} continue
            set driver_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
            set arrival [lindex [clock_arrival_at $driver_pin $clock $corner] 1]
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $units}]
            set gap [expr {abs($arrival + $offset - $target)}]
            lappend choices [list [expr {$gap <= 5 ? 0 : 1}] [expr {$gap <= 5 ? $distance : $gap}] [$net getName]]
        }
        # Try the three best by estimate, and keep the one whose sinks come nearest the target
        set best ""
        set best_gap ""
        foreach choice [lrange [lsort -real -index 1 [lsort -integer -index 0 $choices]] 0 2] {
            set net_name [lindex $choice 2]
            $clock_pin disconnect
            $clock_pin connect [$block findNet $net_name]
            estimate_parasitics -placement
            set late [lindex [clock_arrival_at $probe $clock $corner] 1]
            if {$best eq "" || abs($late - $target) < $best_gap} {
                set best $net_name
                set best_gap [expr {abs($late - $target)}]
            }
        }
        $clock_pin disconnect
        $clock_pin connect [$block findNet $best]
        estimate_parasitics -placement
        set late [lindex [clock_arrival_at $probe $clock $corner] 1]
        puts [format "clock: %s on %s, its sinks at %.1f ps (were %.1f), registers at %.1f ps" \
            $gate_name $best $late $start $registers]
    }
}

# Write each clock's latency and skew at each corner
proc report_clock_trees {stage} {
    set path $::report_dir/${stage}_clock.txt
    set file [open $path w]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        puts $file "== $corner"
        with_output_to_variable text [list report_clock_latency -scenes $corner -digits 1]
        puts $file $text
        with_output_to_variable text [list report_clock_skew -scenes $corner -digits 1]
        puts $file $text
    }
    close $file
}
