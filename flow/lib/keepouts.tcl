# Pin keep-outs

# Keep the block's own wires off the tracks beside each pin, on the pin's layer, over the pin's
# length and two pitches more. A wire of the level above then lands on the pin from outside with
# nothing of the block within its end-of-line reach. Return the number of keep-outs.
proc pin_keepouts {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set boxes {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                dict lappend boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    # Place two keep-outs a pin, one track to either side, unless another pin stands there
    set made {}
    dict for {layer_name pins} $boxes {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set pitch [$layer getPitch]
        set spacing [$layer getSpacing]
        foreach pin $pins {
            lassign $pin x0 y0 x1 y1
            if {$y1 == [$die yMax] || $y0 == [$die yMin]} {
                set depth [expr {$y1 - $y0 + 2 * $pitch}]
                set low [expr {$y1 == [$die yMax] ? $y1 - $depth : $y0}]
                set high [expr {$low + $depth}]
                set pieces [list [list [expr {$x0 - $pitch}] $low [expr {$x0 - $spacing}] $high] \
                    [list [expr {$x1 + $spacing}] $low [expr {$x1 + $pitch}] $high]]
            } else {
                set depth [expr {$x1 - $x0 + 2 * $pitch}]
                set low [expr {$x1 == [$die xMax] ? $x1 - $depth : $x0}]
                set high [expr {$low + $depth}]
                set pieces [list [list $low [expr {$y0 - $pitch}] $high [expr {$y0 - $spacing}]] \
                    [list $low [expr {$y1 + $spacing}] $high [expr {$y1 + $pitch}]]]
            }
            foreach piece $pieces {
                lassign $piece a0 b0 a1 b1
                set taken 0
                foreach other $pins {
                    lassign $other c0 d0 c1 d1
                    if {$a0 < $c1 && $c0 < $a1 && $b0 < $d1 && $d0 < $b1} {
                        set taken 1
                        break
                    }
                }
                if {!$taken} {
                    dict set made [list $layer_name {*}$piece] 1
                }
            }
        }
    }
    foreach key [dict keys $made] {
        lassign $key layer_name a0 b0 a1 b1
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $a0 $b0 $a1 $b1
    }
    return [dict size $made]
}

# Take the pins' keep-outs away once the block is routed: they stand outside the core, where
# nothing else places a routing obstruction. Return the number taken away.
proc pin_keepouts_remove {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set count 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] >= [$core xMax] || [$box xMax] <= [$core xMin] ||
            [$box yMin] >= [$core yMax] || [$box yMax] <= [$core yMin]} {
            odb::dbObstruction_destroy $obstruction
            incr count
        }
    }
    return $count
}
