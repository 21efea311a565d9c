# xbar hold-buffer and SLVT shares

source flow/lib/kit.tcl
foreach lef [concat [kit_lefs {LVT RVT SLVT} fakeregfile_128x64] [list $::env(XBAR_PAIR_LEF)]] {
    read_lef $lef
}
set def $::env(FLOW_DEF)
if {![file exists $def]} {
    puts "FAIL: no layout $def"
    exit 1
}
read_def $def
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Sum the standard cells, leaving out macros, fillers, decaps and taps
puts "share: reading [llength [$block getInsts]] instances of $def"
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]] || [string match HB* $name]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
    if {[string match *_SL $name]} {
        incr slvt_cells
    }
}
if {$cells == 0} {
    puts "FAIL: no standard cells in $def"
    exit 1
}

# Hold the shares to their limits
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
set failures 0
set shares [expr {[info exists ::env(FLOW_SHARE)] ? $::env(FLOW_SHARE) : "hold slvt"}]
if {"hold" ni $shares} {
} elseif {$hold_share < 7.0} {
    puts [format "pass: hold buffers %.2f%% of cell area (%d cells, %.1f of %.1f um2), under 7%%" $hold_share $hold_cells $hold_area $cell_area]
} else {
    puts [format "FAIL: hold buffers %.2f%% of cell area (%d cells, %.1f of %.1f um2), limit under 7%%" $hold_share $hold_cells $hold_area $cell_area]
    incr failures
}
if {"slvt" ni $shares} {
} elseif {$slvt_share <= 35.0} {
    puts [format "pass: SLVT %.2f%% of cells (%d of %d), at most 35%%" $slvt_share $slvt_cells $cells]
} else {
    puts [format "FAIL: SLVT %.2f%% of cells (%d of %d), limit 35%%" $slvt_share $slvt_cells $cells]
    incr failures
}
puts "$failures failures"
exit [expr {$failures ? 1 : 0}]
