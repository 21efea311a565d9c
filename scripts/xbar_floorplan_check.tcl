# xbar floorplan check
#
# Holds a floorplanned or placed top to its floorplan: the notched outline, the partition row, the
# buffer macros' orientation and channels, pin edges and the utilization. Exits 1 on any miss.
# Usage: XBAR_DEF=... XBAR_PAIR_LEF=... [XBAR_STAGE=floorplan] openroad -exit scripts/xbar_floorplan_check.tcl

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(XBAR_PAIR_LEF)
read_def $::env(XBAR_DEF)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc check {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass: $text"
    } else {
        puts "FAIL: $text"
        incr ::failures
    }
}

proc um {value} {
    expr {$value / $::micron}
}

proc corners {polygon} {
    set points [$polygon getPoints]
    set found {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend found [list [um [$point getX]] [um [$point getY]]]
    }
    return $found
}

# Outline and notch
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set points [lsort -unique [corners [$block getDieAreaPolygon]]]
check {[llength $points] == 6} "die is a six-cornered polygon ([llength $points] corners)"
set notch_x $width
set notch_y $height
foreach point $points {
    lassign $point x y
    if {$x > 0 && $x < $width} { set notch_x $x }
    if {$y > 0 && $y < $height} { set notch_y $y }
}
set notch_width [expr {$width - $notch_x}]
set notch_height [expr {$height - $notch_y}]
check {abs($width / $height - 2.0) < 0.02} [format "die is 2:1 (%.2f x %.2f um)" $width $height]
check {abs($notch_width / $width - 0.30) < 0.01 && abs($notch_height / $height - 0.25) < 0.01} \
    [format "north-east notch is 30%% x 25%% (%.2f x %.2f um)" $notch_width $notch_height]

# Partition row
set partitions {}
set buffers {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq "vault_pair"} {
        lappend partitions $inst
    } elseif {[$master getName] eq "fakeregfile_128x64"} {
        lappend buffers $inst
    }
    if {![$master isFiller] && [$master getType] ne "CORE_WELLTAP" && ![$master isEndCap]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
check {[llength $partitions] == 8} "eight partitions ([llength $partitions])"
set row {}
foreach inst $partitions {
    regexp {u_pair(\d+)} [$inst getName] -> pair
    set box [$inst getBBox]
    lappend row [list $pair [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
}
set row [lsort -real -index 1 $row]
check {[lmap entry $row {lindex $entry 0}] eq {0 1 2 3 4 5 6 7}} "partitions run u_pair0 to u_pair7 from west to east"
check {[lsort -unique [lmap entry $row {lindex $entry 5}]] eq "R0"} "every partition is R0"
check {[llength [lsort -unique [lmap entry $row {lindex $entry 2}]]] == 1} "partitions share one row"
set row_bottom [lindex $row 0 2]
set row_top [lindex $row 0 4]
set core [$block getCoreArea]
check {$row_bottom - [um [$core yMin]] >= 7.99} [format "strip under the row is %.2f um" [expr {$row_bottom - [um [$core yMin]]}]]
for {set index 1} {$index < [llength $row]} {incr index} {
    set gap [expr {[lindex $row $index 1] - [lindex $row [expr {$index - 1}] 3]}]
    check {$gap >= 3.99 && $gap <= 12.0} [format "channel %d is %.2f um (4 to 12)" $index $gap]
}

# Buffer macros
check {[llength $buffers] == 16} "sixteen buffer macros ([llength $buffers])"
set boxes {}
foreach inst [concat $buffers $partitions] {
    set box [$inst getBBox]
    lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach inst $buffers {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set name [$inst getName]
    check {$orient in {R0 MY}} "$name is $orient"
    check {[um [$box yMin]] >= $row_top + 40.0 - 0.01} "$name leaves the band's lowest 40 um free"
    # The pin edge is west in R0 and east in MY, and must face at least 4 um free of macros.
    set face [expr {$orient eq "R0" ? [um [$box xMin]] - 4.0 : [um [$box xMax]]}]
    set clear 1
    foreach other $boxes {
        lassign $other x0 y0 x1 y1
        if {$x1 > $face && $x0 < $face + 4.0 && $y1 > [um [$box yMin]] && $y0 < [um [$box yMax]]} { set clear 0 }
    }
    check {$clear} "$name faces a channel with its pins"
}

# Pin edges
proc pin_box {term} {
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            return [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
        }
    }
    return {}
}
set wrong {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set box [pin_box $term]
    if {![llength $box]} {
        lappend wrong "$name unplaced"
        continue
    }
    lassign $box x0 y0 x1 y1
    if {[regexp {^(link\d|lclk\d|lrst\d)} $name]} {
        set ok [expr {$x0 < 0.01 && $y0 >= $row_top}]
    } elseif {[regexp {^vault(\d+)_} $name -> port] || [regexp {^v(?:clk|rst)(\d)} $name -> pair]} {
        if {[info exists port]} { set pair [expr {$port / 2}] ; unset port }
        set span [lsearch -inline -index 0 $row $pair]
        set ok [expr {$y0 < 0.01 && $x0 >= [lindex $span 1] && $x1 <= [lindex $span 3]}]
    } elseif {[regexp {^(ring|cclk|rclk|crst_n|rrst_n)} $name]} {
        set ok [expr {$y1 > $height - 0.01 && $x1 <= $notch_x && abs(($x0 + $x1) / 2 - $width / 2) < 60.0}]
    } elseif {[regexp {^(sclk|test_mode|scan_)} $name]} {
        # The test pins end 0.1 um short of the notch's edges, which the router takes as an obstruction
        set ok [expr {(abs($y1 - $notch_y + 0.1) < 0.01 && $x0 >= $notch_x) || (abs($x1 - $notch_x + 0.1) < 0.01 && $y0 >= $notch_y)}]
    } else {
        set ok 0
    }
    if {!$ok} { lappend wrong $name }
}
check {![llength $wrong]} "every pin on its edge ([llength $wrong] misplaced: [lrange $wrong 0 4])"

# Utilization over the core less the notch
# A DEF keeps no core outline, so the core is the rows' bounding box less its notch, which stands
# the core margin inside the die's notch. On the floorplan this is the starting utilization, which
# must be 56%; placement then adds buffers.
set margin [expr {[um [$core xMin]] - [um [$die xMin]]}]
set core_area [expr {[um [$core dx]] * [um [$core dy]] \
    - max(0.0, [um [$core xMax]] - ($notch_x - $margin)) * max(0.0, [um [$core yMax]] - ($notch_y - $margin))}]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization: %.1f%% (%.0f um2 of %.0f um2)" $utilization $cell_area $core_area]
set stage [expr {[info exists ::env(XBAR_STAGE)] ? $::env(XBAR_STAGE) : "placed"}]
if {$stage eq "floorplan"} {
    check {abs($utilization - 56.0) <= 0.5} [format "starting utilization %.1f%% is 56%% (within 0.5)" $utilization]
} else {
    check {$utilization <= 70.0} [format "utilization %.1f%% is at most 70%%" $utilization]
}

# Scan chains
# Once placed, every scan output is driven by a chain rather than a tie, and no partition's scan
# input is tied.
if {$stage ne "floorplan"} {
    set tied {}
    foreach term [$block getBTerms] {
        if {![string match scan_out* [$term getName]]} continue
        set driver ""
        set net [$term getNet]
        if {$net ne "NULL" && $net ne ""} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
            }
        }
        if {$driver eq "" || [string match TIE* $driver]} { lappend tied [$term getName] }
    }
    check {![llength $tied]} "every scan output ends a chain ([llength $tied] tied or open: [lrange $tied 0 3])"
    set tied {}
    foreach inst $partitions {
        foreach iterm [$inst getITerms] {
            if {![string match scan_in* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            set driver ""
            if {$net ne "NULL" && $net ne ""} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { set driver [[[$other getInst] getMaster] getName] }
                }
                if {[llength [$net getBTerms]]} { set driver port }
            }
            if {$driver eq "" || [string match TIE* $driver]} { lappend tied "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    check {![llength $tied]} "every partition scan input is on a chain ([llength $tied] tied or open: [lrange $tied 0 3])"
}

if {$failures} {
    puts "xbar floorplan: $failures failed"
    exit 1
}
puts "xbar floorplan: all passed"
