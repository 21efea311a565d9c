# vault_pair floorplan check
#
# Holds a placed partition to its floorplan and scan rules: utilization, macro columns and
# orientation, keep-outs, pin edges and layers, supply pins and the four scan chains.
# Exits 1 on any miss.
# Usage: FLOW_DEF=build/vault_pair/3_place.def openroad -exit scripts/vault_pair_floorplan_check.tcl

source flow/lib/kit.tcl
source flow/lib/scan.tcl
foreach lef [kit_lefs {LVT RVT SLVT} fakeregfile_64x64] {
    read_lef $lef
}
if {![file exists $::env(FLOW_DEF)]} {
    puts "FAIL: no layout $::env(FLOW_DEF)"
    exit 1
}
read_def $::env(FLOW_DEF)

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

# Utilization of cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
# Placement starts at 63% and its repairs add a few points.
set utilization [expr {100.0 * $used / $core_area}]
check {$utilization >= 63 && $utilization <= 70} [format "utilization %.1f%% lies in 63..70%%" $utilization]

# Macro columns: port 0 mirrored against the west edge, port 1 upright against the east edge,
# each stacked 0, 2, 1, 3 from the south
check {[llength $macros] == 8} "eight queue macros ([llength $macros])"
foreach {port edge orientation} {0 west MY 1 east R0} {
    set column {}
    foreach inst $macros {
        if {[regexp "^u_port${port}\\..*g_macro\\\\?\\\[(\\d)\\\\?\\\]" [$inst getName] -> index]} {
            lappend column [list [[$inst getBBox] yMin] $index $inst]
        }
    }
    set order [lmap item [lsort -integer -index 0 $column] { lindex $item 1 }]
    check {$order eq {0 2 1 3}} "port $port macros stand 0 2 1 3 from the south ($order)"
    foreach item $column {
        set inst [lindex $item 2]
        set box [$inst getBBox]
        set against [expr {$edge eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] <= [$core xMax] && [$core xMax] - [$box xMax] < 0.1 * $micron}]
        check {$against && [$inst getOrient] eq $orientation && [$inst getPlacementStatus] in {FIRM LOCKED}} \
            "[$inst getName] is $orientation against the $edge edge ([$inst getOrient])"
    }
}

# Keep-outs: no cell but the row-end caps within 1.9 um of a macro
set halo [expr {round(1.9 * $micron)}]
set intruders 0
foreach inst $cells {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
        }
    }
}
check {$intruders == 0} "no cell in the macros' keep-out ($intruders)"

# Pin edges and layers
set north_ports {^(spine_|queue_|ring_|scan_|cclk$|crst_n$|rclk$|rrst_n$|test_mode$)}
set south_ports {^(vault[01]_|vclk$|vrst_n$)}
set die [$block getDieArea]
set misplaced {}
set signal_pins 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set pins [$term getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set edge other
    if {[$box yMax] == [$die yMax]} {
        set edge north
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    }
    set want [expr {[regexp $north_ports $name] ? "north" : [regexp $south_ports $name] ? "south" : "none"}]
    if {$edge ne $want || $layer ni {M3 M5}} {
        lappend misplaced "$name $edge $layer"
    }
}
check {[llength $misplaced] == 0} "$signal_pins signal pins on their edges on M3 or M5 ([lrange $misplaced 0 4])"

# Supply pins and routing layers
foreach net {VDD VSS} {
    set layers {}
    foreach term [[$block findNet $net] getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    set layers [lsort -unique $layers]
    check {$layers eq "M6"} "$net pins on M6 ($layers)"
}
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
                lappend high "[$net getName] [$layer getName]"
            }
        }
    }
}
check {[llength $high] == 0} "no supply or signal wire above M6 ([lrange $high 0 2])"

# Scan chains: follow each from scan_in to scan_out, through lockup latches where it changes
# clock, and count every scan flop once
set flops 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}

# Return the scan load of a net, looked for through the buffers and inverters that repair put
# in: {port NAME}, {flop INST}, {latch INST} or nothing
proc scan_load {net} {
    set front [list $net]
    for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
        set further {}
        foreach net $front {
            foreach term [$net getBTerms] {
                if {[string match scan_out* [$term getName]]} {
                    return [list port [$term getName]]
                }
            }
            foreach iterm [$net getITerms] {
                set pin [[$iterm getMTerm] getName]
                set master [[[$iterm getInst] getMaster] getName]
                if {$pin eq "SI" && [string match SDFH* $master]} {
                    return [list flop [$iterm getInst]]
                }
                if {$pin eq "D" && [string match DLL* $master]} {
                    return [list latch [$iterm getInst]]
                }
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend further [$output getNet]
                        }
                    }
                }
            }
        }
        set front $further
    }
    return {}
}

set seen 0
for {set chain 0} {$chain < 4} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set changes 0
    set latched 0
    set unlatched 0
    set domain ""
    set last ""
    set ended 0
    while {$length <= $flops} {
        lassign [scan_load $net] kind what
        if {$kind eq "port"} {
            set ended [expr {$what eq "scan_out\[$chain\]"}]
            break
        } elseif {$kind eq "flop"} {
            set here [scan_clock_root [$what findITerm CLK]]
            if {$domain ne "" && $here ne $domain} {
                incr changes
                if {!$latched} {
                    incr unlatched
                }
            }
            set domain $here
            set latched 0
            set last $what
            incr length
            set net [[$what findITerm QN] getNet]
        } elseif {$kind eq "latch"} {
            set latched 1
            set net [[$what findITerm Q] getNet]
        } else {
            break
        }
    }
    incr seen $length
    check {$ended && $length > 0} "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] ($length flops)"
    check {$unlatched == 0} "chain $chain passes a lockup latch at each of its $changes clock changes"
    check {$last ne "" && ![scan_is_first_stage $last]} "chain $chain does not end on a synchronizer's first stage"
}
check {$seen == $flops} "the chains hold all $flops scan flops ($seen)"

puts "$failures failures"
exit [expr {$failures ? 1 : 0}]
