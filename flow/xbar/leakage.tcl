# xbar threshold recovery

source flow/xbar/setup.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
source flow/lib/shift_pad.tcl
source flow/lib/vt_recover.tcl
set ::clock_tree_built 1
set stage 5_4_leakage
xbar_open $block_dir/5_3_eco.odb {SS FF}

# Time on extracted wires
flow_extract $kit_dir/rcx_patterns.rules

# Raise thresholds where setup keeps 12 ps and hold the routed repair's margin
# Swaps keep each cell's footprint and pins, so the routing stays as it is. The registers of the
# shift-hold tables and the crossings' synchronizers keep their threshold, since this session times
# the functional mode alone. The setup margin is 2 ps over the routed repair's 10 ps, because the
# recovery brings many more paths up to the margin, where the sign-off extraction can read a path up
# to 7.5 ps worse.
set held [vt_shift_registers [lmap corner {SS TT FF} { file join $report_dir shift_hold_$corner.tsv }] \
    {*_sync.stage* *_sync.q*}]
vt_recover 12 6 {100 60 40 25 15} $held

# Then try the cells that the steps left, one at a time, and keep each swap whose paths keep both
# margins. Cells taken back early stay frozen in the steps, with many of their neighbours raised at
# the time; alone, many of them fit.
# The cells on the port paths stay as they are, so that the top's timing views keep their arcs:
# in the partition, raising them grew the views' setup arcs at the spine inputs by up to 44 ps
# (run vault_pair_16).
vt_refine 12 6 3 [dict merge $held [vt_port_cells]]

write_db $block_dir/$stage.odb
report_clock_trees $stage
report_stage $stage
report_stage_corners $stage
