# Floorplan helpers

# Return the instances of a macro master whose names match a pattern, sorted by name
proc macros_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "macros_of: no $master matches $pattern"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Stand macros in a column, the first at {x y} and each next one a pitch higher, and fix them
proc place_macro_column {insts x y pitch orientation} {
    foreach inst $insts {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        set y [expr {$y + $pitch}]
    }
}
