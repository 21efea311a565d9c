# xbar routed repairs

source flow/xbar/setup.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
set ::clock_tree_built 1
set stage 5_3_eco
xbar_open $block_dir/5_2_route.odb {SS FF}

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
source flow/lib/shift_pad.tcl
shift_pad [flow_env SHIFT_HOLD_TARGET 12] [lmap corner {SS TT FF} { file join $report_dir shift_hold_$corner.tsv }]

# Delay each partition copy's early shift-clock pin until its pairs keep 5 ps inside the window
# Each top layout moves the spread of a copy's three pins by up to 56 ps (records of runs xbar_16
# and xbar_17), and run xbar_17 missed the window by 7.0 ps at one copy's core and vault pins.
source flow/xbar/window_pad.tcl
window_pad [flow_env SHIFT_WINDOW_TARGET 5] [lmap corner {SS TT FF} { file join $report_dir shift_window_$corner.tsv }] \
    BUFx4_ASAP7_75t_R

# Time on extracted wires and repair, then route and extract again. The hold margin covers the
# few picoseconds by which the sign-off extraction reads hold worse than this one.
set rules $kit_dir/rcx_patterns.rules
flow_extract $rules
unset_dont_use [get_lib_cells HB*]
# Repair only what the limits and the timing ask for
# The routed repair otherwise also cures nets that neighbours could throw, the spine's nets into
# and over the partitions among them: on the routed top it counted 4,214 pins against 30 that
# break a slew limit, added 3,756 buffers and lost 220 ps of setup, and each such round was undone.
flow_skip_noise_cures

# The rounds' routing is held to 30 minutes in all: on the top each round reroutes for 3 to 5
# minutes, and unbounded rounds ran past 45 minutes for a few picoseconds.
flow_repair_routed 2 6 $rules $report_dir/${stage}_drc.rpt 1800
set_dont_use $kit_dont_use
write_db $block_dir/$stage.odb

report_clock_trees $stage
report_stage $stage
report_stage_corners $stage
