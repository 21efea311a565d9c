# Abstract clean-up

# Move the obstruction rectangles that overlap or touch a pin on the pin's own layer into that
# pin. Written from the routed shapes, an abstract keeps the block's wire on each pin (the stub
# from the pin to the block's first via) as an obstruction, although it is the pin's own net: on a
# clean layout nothing else can touch a pin on its layer. The level above then reads the stub as
# another net's metal, and the end of its own wire onto the pin breaks the end-of-line keep-out
# of M5 (Lef58EolKeepOut) against it: 896 markers at the top's pin bands (run xbar_17). Rewrite
# the file in place and return the number of rectangles moved.
proc abstract_merge_pin_wires {file} {
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle

    # Pin rectangles by layer, bucketed by micron of x, with the line after which each pin's
    # port on that layer lists its rectangles
    set pin ""
    set layer ""
    set section ""
    set buckets [dict create]
    set ports [dict create]
    set index 0
    foreach line $lines {
        set words [string trim [string map {; ""} $line]]
        switch -glob -- $line {
            "  PIN *" { set pin [lindex $words 1]; set section pin }
            "  END *" { set section "" }
            "  OBS*" { set section obs }
        }
        # Leave out the supply pins: the grid's straps lie under the block's own obstruction
        if {$section eq "pin" && $words in {"USE POWER" "USE GROUND"}} {
            set section supply
        }
        if {$section eq "pin" && [lindex $words 0] eq "LAYER"} {
            set layer [lindex $words 1]
            if {![dict exists $ports $pin $layer]} {
                dict set ports $pin $layer $index
            }
        }
        if {$section eq "pin" && [lindex $words 0] eq "RECT"} {
            lassign [lrange $words 1 4] x0 y0 x1 y1
            for {set x [expr {int(floor($x0))}]} {$x <= int(floor($x1))} {incr x} {
                dict lappend buckets "$layer $x" [list $pin $x0 $y0 $x1 $y1]
            }
        }
        incr index
    }
    if {![dict size $buckets]} {
        error "abstract: no pin rectangles in $file"
    }

    # Find the obstruction rectangles that share at least an edge with a pin on its layer
    set moved [dict create]
    set drop [dict create]
    set section ""
    set index 0
    foreach line $lines {
        set words [string trim [string map {; ""} $line]]
        if {[string match "  OBS*" $line]} {
            set section obs
        } elseif {$section eq "obs" && [lindex $words 0] eq "LAYER"} {
            set layer [lindex $words 1]
        } elseif {$section eq "obs" && [lindex $words 0] eq "RECT"} {
            lassign [lrange $words 1 4] x0 y0 x1 y1
            set owner ""
            for {set x [expr {int(floor($x0))}]} {$x <= int(floor($x1)) && $owner eq ""} {incr x} {
                if {![dict exists $buckets "$layer $x"]} continue
                foreach rect [dict get $buckets "$layer $x"] {
                    lassign $rect name a0 b0 a1 b1
                    set dx [expr {min($x1, $a1) - max($x0, $a0)}]
                    set dy [expr {min($y1, $b1) - max($y0, $b0)}]
                    if {$dx >= 0 && $dy >= 0 && ($dx > 0 || $dy > 0)} {
                        set owner $name
                        break
                    }
                }
            }
            if {$owner ne ""} {
                dict lappend moved [dict get $ports $owner $layer] $line
                dict set drop $index 1
            }
        }
        incr index
    }

    # Write the file again with the rectangles under their pins
    set handle [open $file.tmp w]
    set index 0
    foreach line $lines {
        if {![dict exists $drop $index]} {
            if {$index < [llength $lines] - 1 || $line ne ""} {
                puts $handle $line
            }
        }
        if {[dict exists $moved $index]} {
            foreach rect [dict get $moved $index] {
                puts $handle "        [string trim $rect]"
            }
        }
        incr index
    }
    close $handle
    file rename -force $file.tmp $file
    return [dict size $drop]
}
