# Crossbar top, power grid

# Size the grid from the currents
# The top's static drop budget is 2% of 0.7 V, 14 mV on each rail. At 0.7 V the grid carries about
# 0.6 A: eight partitions at about 50 mW each (30,000 cells at 1.41 GHz plus 8 x 1.2 mW of SRAM), the
# top's own 32,000 cells at about 60 mW and sixteen buffer macros at 2.0 mW.
# Partitions: 71 mA each enter through their M6 rails (5.4 um pitch) from M7 straps at 10.8 um, about
# 25 rails x 6 straps = 150 via stacks a net, so 0.5 mA a stack through about 0.5 ohm is 0.25 mV.
# Macros: a buffer macro draws 2.9 mA from its M4 rails. The standard M5 straps (0.12 um at 5.4 um,
# 3.9 ohm/um) would bring it through one or two straps and drop about 15 mV, over budget alone, so each
# macro gets M5 straps at 1.08 um: 8 straps a net, 0.36 mA each over at most 2.7 um to an M6 strap,
# about 2 mV.
# Cells: about 0.6 uW/um2 gives 0.23 uA per um of rail; M1 and M2 rails (27 ohm/um together) fed from M5
# every 5.4 um drop 0.23 uA x 27 x 5.4^2 / 8, about 0.02 mV. M6 at 5.4 um (0.288 um wide, 2.6 ohm/um)
# and M7 at 10.8 um (0.544 um, 1.4 ohm/um) carry the sum to the M7 pins with under 2 mV.

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the M6 to M7 cuts apart
# pdngen's default via array puts V6 cuts closer than the deck's spacing rule.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# Buffer macro grid
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}

# Feed the row ends beside the buffer macros
# Rows stop 2.2 um short of each buffer macro (the tap halo), while the core's M5 straps fall every
# 5.4 um wherever the macros stand. A row segment whose end lies beyond its last strap is fed from one
# side only, through one M2-to-M5 via stack a rail (about 46 ohm). On run xbar_35 the top's worst
# static drop, 2.09% on VDD, stood at the west end of the channel between the link columns (x 77.6
# um), 4.9 um from that segment's only strap, where a link read side's clock gate (24 uW) and a macro
# clock buffer (25 uW) shared the top rows; release 1.1's worst, 1.75%, was the east end of the rows
# west of link 1's macros, 4.9 um from its strap. So each row end that faces a buffer macro gets a
# strap pair within 1 um of it, where no regular strap lies that close: one more M5 pair, one strap
# each way, at that x.
set m5_step 5.4
set end_reach 1.0
set ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $buffers {
        set macro [$inst getBBox]
        if {[$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} continue
        if {[$macro xMin] >= [$box xMax] && [$macro xMin] - [$box xMax] < 3 * $micron} {
            lappend ends [list east [$box xMax] [$box yMin]]
        }
        if {[$box xMin] >= [$macro xMax] && [$box xMin] - [$macro xMax] < 3 * $micron} {
            lappend ends [list west [$box xMin] [$box yMin]]
        }
    }
}
# The row ends that have no VDD strap and no VSS strap wholly within end_reach, as built
proc row_ends_unfed {block ends reach} {
    set straps {}
    foreach name {VDD VSS} {
        foreach wire [[$block findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
                lappend straps [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set unfed {}
    foreach end $ends {
        lassign $end side x y
        set low [expr {$side eq "west" ? $x : $x - $reach}]
        set high [expr {$low + $reach}]
        set fed {}
        foreach strap $straps {
            lassign $strap name x0 y0 x1 y1
            if {$x0 >= $low && $x1 <= $high && $y0 <= $y && $y1 >= $y} { dict set fed $name 1 }
        }
        if {[dict size $fed] < 2} { lappend unfed [list $side $x] }
    }
    return [lsort -unique $unfed]
}

# Partition grid
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells vault_pair
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# Add a strap pair at each row end that the regular straps leave unfed, then build again
set ends_db [lsort -unique $ends]
set unfed [row_ends_unfed $block $ends_db [expr {round($end_reach * $micron)}]]
set core_left [[$block getCoreArea] xMin]
set first_strap {}
foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} { lappend first_strap [$box xMin] }
    }
}
set first_strap [tcl::mathfunc::min {*}$first_strap]
# pdngen puts a strap with offset 0.3 um at first_strap: an offset is counted from there, less 0.3 um
foreach end $unfed {
    lassign $end side x
    set at [expr {$side eq "west" ? $x + 0.35 * $micron : $x - (0.35 + 0.312) * $micron}]
    set offset [expr {0.3 + double($at - $first_strap) / $micron}]
    add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_step -offset [format %.3f $offset] \
        -number_of_straps 1
    puts [format "row end at x %.3f um (%s end of its row): M5 pair added at x %.3f um" \
        [expr {double($x) / $micron}] $side [expr {double($at) / $micron}]]
}
if {[llength $unfed] > 0} {
    pdngen -ripup
    pdngen
    set still [row_ends_unfed $block $ends_db [expr {round($end_reach * $micron)}]]
    if {[llength $still] > 0} { error "row ends beside buffer macros without an M5 pair within $end_reach um: $still" }
}
puts "row ends beside buffer macros: [llength $ends_db], [llength $unfed] fed by added M5 pairs"

