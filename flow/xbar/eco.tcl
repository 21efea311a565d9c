# xbar routed repairs

source flow/xbar/setup.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
set ::clock_tree_built 1
set stage 5_3_eco
xbar_open $block_dir/5_2_route.odb {SS FF}

# Delay each partition copy's early shift-clock pin until its pairs keep 5 ps inside the window
# A vault pin's pad goes on its vault mux's SCLK leg, so that the functional vault clock keeps its
# skew: on run xbar_34 a buffer at u_pair1/vclk for 6.4 ps took VCLK1's skew from 52.8 to 84.7 ps
# against the target of 60 ps. The leg delays the top's vault registers in the shift mode too, and
# the shift-hold pads below take that on their targets there.
# Each top layout moves the spread of a copy's three pins by up to 56 ps (records of runs xbar_16
# and xbar_17), and run xbar_17 missed the window by 7.0 ps at one copy's core and vault pins.
source flow/lib/tree.tcl
source flow/lib/shift_pad.tcl
source flow/xbar/window_pad.tcl
window_pad [flow_env SHIFT_WINDOW_TARGET 5] [lmap corner {SS TT FF} { file join $report_dir shift_window_$corner.tsv }] \
    BUFx4_ASAP7_75t_R

# Pad the shift-mode hold misses with delay cells
# In shift every tree runs on SCLK through its clock mux, and the functional repair sees none of
# these paths: crossings whose first synchronizer stage sits on a later tree, reset and data pins
# that the tester holds from the shift clock, and the chains' own SI paths, which scan_en gates
# off in the functional mode. Each corner's shift timing of the routed layout (flow/xbar/
# shift_hold.tcl, one corner a session) lists the endpoints under 20 ps; every register pin
# among them gets a chain of delay cells of its own until the chain's early delay covers the
# shortfall to the target at SS and at FF, and at FF also TT's, since each cell is slower at TT
# than at FF. A whole shift-mode hold repair in this session would buffer shared functional paths
# too. Output ports are left out: the router's timer holds an output against the late arrival at
# its reference register, the sign-off's against the early one, and the sign-off passes them.
# The crossings' first synchronizer stages get a target of their own. Their launch and capture
# registers sit on different trees, joined only near the SCLK port, and the sign-off's extraction
# reads such a path worse than this one: on run xbar_23, timed here at FF on the sign-off's
# parasitics and on this extraction, the first stages read up to 17.3 ps worse, every other
# endpoint at most 9.9 ps (4.4 ps at the 99th percentile), and u_link0's visible_gray[4] crossing
# failed sign-off by 0.2 ps with 15.0 ps here.
set shift_targets {}
dict for {pair delay} $::window_pad_legs {
    lappend shift_targets u_strip${pair}.*_sync.stage1* [expr {[flow_env SHIFT_CROSSING_TARGET 25] + $delay}] \
        u_strip${pair}.* [expr {[flow_env SHIFT_HOLD_TARGET 12] + $delay}]
}
lappend shift_targets *_sync.stage1* [flow_env SHIFT_CROSSING_TARGET 25] * [flow_env SHIFT_HOLD_TARGET 12]
shift_pad $shift_targets [lmap corner {SS TT FF} { file join $report_dir shift_hold_$corner.tsv }]

# Repair the slew of the test pins' nets
# scan_en, test_mode and the scan inputs are held by case analysis in both modes, so no timed
# repair sees the nets that they drive, but sign-off's electrical check measures their slew: on
# run xbar_19 nine pins on two scan_en nets stood up to 5.8 ps over the 320 ps limit at SS, which
# this timer reads at up to 361.9 ps with the pins free. The repair runs with those pins free on
# their nets alone, through buffers and inverters, every other net held: free, it would repair
# the whole routed top on estimates (a trial resized 2,993 cells and added 3,550 buffers). The
# routed repair below routes what it changed.
set rules $kit_dir/rcx_patterns.rules
flow_extract $rules
set block [ord::get_db_block]
set free [dict create]
set front [lmap port {scan_en test_mode} { [$block findBTerm $port] getNet }]
foreach term [$block getBTerms] {
    if {[string match {scan_in\[*} [$term getName]]} {
        lappend front [$term getNet]
    }
}
while {[llength $front]} {
    set next {}
    foreach net $front {
        if {$net eq "NULL" || [dict exists $free [$net getName]]} continue
        dict set free [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set front $next
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $free [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set test_pins [get_ports {scan_en test_mode scan_in[*]}]
unset_case_analysis $test_pins
repair_design
set_case_analysis 0 $test_pins
foreach net $held_nets {
    $net setDoNotTouch 0
}
# Legalize the new and resized cells alone, with every other cell held where it is routed
set held {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr changed
        continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
puts "eco: [dict size $free] nets behind the test pins, $changed cells new or resized on them for slew"

# Time on extracted wires and repair, then route and extract again. The hold margin covers the
# few picoseconds by which the sign-off extraction reads hold worse than this one.
flow_extract $rules
unset_dont_use [get_lib_cells HB*]
# Repair only what the limits and the timing ask for
# The routed repair otherwise also cures nets that neighbours could throw, the spine's nets into
# and over the partitions among them: on the routed top it counted 4,214 pins against 30 that
# break a slew limit, added 3,756 buffers and lost 220 ps of setup, and each such round was undone.
flow_skip_noise_cures

# The rounds' routing is held to 30 minutes in all: on the top each round reroutes for 3 to 5
# minutes, and unbounded rounds ran past 45 minutes for a few picoseconds.
# Rounds run for any gain. Otherwise the repair stops while setup is far from its target: on the
# routed top of the threshold trials the spine's nets into u_pair7 stood at -95 ps after the first
# round and the repair ended there, where rounds for any gain reached +11.4 ps in nine rounds.
# The setup margin covers the sign-off extraction's reading of the spine's nets into the
# partitions: on run xbar_23, timed here at SS on the sign-off's parasitics and on this
# extraction, setup endpoints read up to 7.5 ps worse there (u_pair7/spine_data[587], which
# failed sign-off by 0.5 ps with 7.1 ps here), though 1.3 ps better on the mean.
flow_repair_routed 10 6 $rules $report_dir/${stage}_drc.rpt 1800 1
set_dont_use $kit_dont_use
write_db $block_dir/$stage.odb

report_clock_trees $stage
report_stage $stage
report_stage_corners $stage
