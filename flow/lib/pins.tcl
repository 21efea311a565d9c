# Pin placement helpers

# Return the track positions (database units) of a layer across its preferred direction
proc pin_tracks {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        return [$grid getGridX]
    }
    return [$grid getGridY]
}

# Place ports in the given order along one die edge (north, south, east or west), spread
# evenly between two fractions of its length. Successive ports take the layers in turn, and
# each snaps to the nearest free track of its layer.
proc place_edge_pins {edge ports layers from to} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    if {$edge in {north south}} {
        set low [$die xMin]
        set length [$die dx]
    } else {
        set low [$die yMin]
        set length [$die dy]
    }
    set start [expr {$low + $from * $length}]
    set step [expr {($to - $from) * $length / max(1, [llength $ports])}]
    foreach layer $layers {
        set tracks($layer) [pin_tracks $layer]
        set taken($layer) {}
    }

    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set want [expr {$start + ($index + 0.5) * $step}]
        set best ""
        foreach track $tracks($layer) {
            if {[dict exists $taken($layer) $track]} continue
            if {$best eq "" || abs($track - $want) < abs($best - $want)} {
                set best $track
            }
            if {$track > $want && $best ne ""} break
        }
        if {$best eq ""} {
            error "place_edge_pins: no free $layer track for $port on the $edge edge"
        }
        dict set taken($layer) $best 1
        switch $edge {
            north { set location [list [expr {double($best) / $units}] [expr {double([$die yMax]) / $units}]] }
            south { set location [list [expr {double($best) / $units}] [expr {double([$die yMin]) / $units}]] }
            east  { set location [list [expr {double([$die xMax]) / $units}] [expr {double($best) / $units}]] }
            west  { set location [list [expr {double([$die xMin]) / $units}] [expr {double($best) / $units}]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Return the bits of a bus port from low to high, or the port itself
proc port_bits {name} {
    set bits {}
    foreach term [[ord::get_db_block] getBTerms] {
        set term_name [$term getName]
        if {$term_name eq $name} {
            return [list $name]
        }
        if {[regexp "^${name}\\\[(\\d+)\\\]\$" $term_name -> bit]} {
            lappend bits [list $bit $term_name]
        }
    }
    if {![llength $bits]} {
        error "port_bits: no port $name"
    }
    return [lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }]
}
