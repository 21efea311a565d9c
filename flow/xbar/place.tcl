# xbar placement

source flow/xbar/setup.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/xbar/scan.tcl
xbar_open $block_dir/2_floorplan.odb SS
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Place once to learn where the flops stand
# The top's cells fill about 15% of the free rows. A target density of 0.62 packed them beside
# the partitions' north pins, where the global routes then asked for up to 142% of what the
# router could fill; at 0.45 no area asks for over 104%.
set density 0.45
global_placement -density $density -random_seed 1

# Stitch the chains by place
xbar_scan_stitch [partition_liberty SS] DLLx1_ASAP7_75t_R 5.4

# Read the constraints again, so that they reach the lockup latches
read_sdc $block_sdc

# Buffer the ports, so that no pin drives or loads logic straight from outside
buffer_ports -inputs -outputs

# Place again for timing, from the start, with the chains in
global_placement -timing_driven -density $density -random_seed 1

# Stand each lockup latch at the register that launches into it
# The latch takes that register's clock, but the placer ignores clock nets. In run xbar_14 it took
# a latch behind the vault strip of u_pair7 across the partition row to the next chain link,
# 131 um north, and the tree builder then ran that strip's gated clock and its gate up the
# channel beside the partition: VCLK7 skew rose to 64.2 ps at FF. Only the scan data wire
# crosses now, and the legalizer below finds the latch a site. The placer's own repeaters on
# the scan wire are passed on the way back to the register.
set lockups 0
set moved 0.0
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    set driver [scan_driver [[$inst findITerm D] getNet]]
    while {$driver ne "" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        set driver [scan_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq ""} {
        error "place: no register launches into [$inst getName]"
    }
    lassign [$driver getAvgXY] - x y
    lassign [$inst getLocation] old_x old_y
    set moved [expr {max($moved, double(abs($x - $old_x) + abs($y - $old_y)) / $micron)}]
    $inst setLocation $x $y
    incr lockups
}
puts [format "place: %d lockup latches at their launching registers, the farthest moved %.1f um" $lockups $moved]

# Buffer the scan inputs at their ports and repeat them on their way
# The functional constraints hold scan_in at 0, so buffer_ports leaves them out, and their wires
# run from the notch's edge to the chains' first flops in the link units, up to 400 um. Repair
# drove them on its estimates, which read the slew at the far end of scan_in[3] at 233 ps where
# sign-off read 342 ps against the 320 ps limit (run xbar_16). Each gets a buffer at its port
# and a repeater every 60 um towards its first flop, kept from later repairs.
set scan_repeaters {}
foreach port [get_ports {scan_in[*]}] {
    set name [get_full_name $port]
    set index [string trim [string range $name [string first \[ $name] end] {[]}]
    set term [$block findBTerm $name]
    set net [$term getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        error "place: $name reaches [llength $loads] pins, not one first flop"
    }
    set load [lindex $loads 0]
    lassign [$load getAvgXY] - load_x load_y
    set box [$term getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set length [expr {double(abs($port_x - $load_x) + abs($port_y - $load_y)) / $micron}]
    set steps [expr {max(1, int(ceil($length / 60.0)))}]
    set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    for {set step 0} {$step <= $steps} {incr step} {
        set share [expr {double($step) / $steps}]
        set x [expr {($load_x + $share * ($port_x - $load_x)) / double($micron)}]
        set y [expr {($load_y + $share * ($port_y - $load_y)) / double($micron)}]
        set repeater [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pin -location [list $x $y] \
            -buffer_name scan_in_${index}_repeat_$step -net_name scan_in_${index}_repeat_${step}_net]
        if {[catch {get_full_name $repeater} repeater_name]} {
            set repeater_name [$repeater getName]
        }
        lappend scan_repeaters $repeater_name
        set pin [get_pins $repeater_name/A]
    }
}
set_dont_touch [get_cells $scan_repeaters]
puts "place: [llength $scan_repeaters] buffers and repeaters on the scan inputs"

# Buffer test_mode and scan_en at their ports
# Case analysis holds them in both modes, so buffer_ports leaves them out and timing sees no edge
# on them, and repair does not buffer a net that a port drives. Unbuffered, they broke the slew
# limit at 33 pins (up to 413 ps at SS) in sign-off. Each gets a buffer at its port, and one
# repair with the case analysis lifted builds their trees.
foreach port {test_mode scan_en} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design
read_sdc $block_sdc

# Repair slews, loads and fan-out, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
write_db $block_dir/3_place.odb
write_def $block_dir/placed.def

# Judge the routing ahead of the tree
flow_check_routability $report_dir/3_place_routability.rpt

# Report timing by clock
estimate_parasitics -placement
report_stage 3_place
report_stage_checks 3_place
set paths [open $report_dir/placed_timing.txt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_group $name -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    set total 0.0
    foreach path [find_timing_paths -path_group $name -group_path_count 100000 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
    }
    puts $paths [format "%-8s worst %10s ps  total %12.1f ps" $name $slack $total]
    puts [format "placed timing: %-8s worst %10s ps  total %12.1f ps" $name $slack $total]
}
close $paths
report_checks -path_delay max -path_group CCLK -group_path_count 20 -format end > $report_dir/placed_paths.txt
flow_report_failing $report_dir/placed_failing.tsv

# Count the spine wires past the notch
# Nets that cross the notch's west edge below it, with a pin on each side, must run east through the
# band between the partition row and the notch.
set row_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vault_pair"} {
        set row_top [expr {max($row_top, [[$inst getBBox] yMax] / double($micron))}]
    }
}
set die [$block getDieArea]
set notch_x [expr {0.70 * [$die dx] / $micron}]
set notch_y [expr {0.75 * [$die dy] / $micron}]
set crossing 0
set left_edge [expr {round($notch_x * $micron)}]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set west 0
    set east 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        if {$x < $left_edge} { set west 1 } else { set east 1 }
    }
    if {$west && $east} { incr crossing }
}
set tracks [expr {int(($notch_y - $row_top) * (1 / 0.048 + 1 / 0.064))}]
puts [format "spine past the notch: %d nets, %d M4 and M6 tracks in the %.1f um band" \
    $crossing $tracks [expr {$notch_y - $row_top}]]
