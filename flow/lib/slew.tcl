# Slew and load repairs on a few nets

# Return the pins that break a slew or capacitance limit at the loaded corners, from the report
proc limit_violators {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -digits 1}
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# Repair each net that breaks a limit by itself: a buffer or inverter that drives it gets the
# strong size of its kind and threshold, and any other driver gets a strong buffer beside it that
# takes over all its loads. Return the number of nets repaired.
proc repair_limit_nets {buffer} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set nets {}
    foreach name [limit_violators] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
            lappend nets [get_full_name $net]
        }
    }
    set count 0
    foreach net_name [lsort -unique $nets] {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[$inst isDoNotTouch] || [$net isDoNotTouch]} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)x[0-9a-z]+(_ASAP7_75t_(L|R|SL))$} $master -> kind suffix]} {
            set strong [expr {$kind eq "BUF" ? "BUFx12f$suffix" : "INVx11$suffix"}]
            if {$master ne $strong} {
                replace_cell [$inst getName] $strong
                incr count
            }
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {![llength $loads]} continue
        lassign [$driver getAvgXY] - x y
        set name "limit_buffer_$count"
        insert_buffer -buffer_cell $buffer -load_pins [get_pins $loads] \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name $name -net_name ${name}_net
        incr count
    }
    puts "limits: repaired $count nets"
    return $count
}
