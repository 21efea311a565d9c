# vault_pair threshold recovery

source flow/lib/setup.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
source flow/lib/shift_pad.tcl
source flow/lib/vt_recover.tcl
source flow/vault_pair/setup.tcl
set ::clock_tree_built 1
set stage 5_4_leakage
flow_open_corners $block_dir/5_3_eco.odb {SS FF}

# Time on extracted wires
flow_extract $kit_dir/rcx_patterns.rules

# Raise thresholds where setup keeps 12 ps and hold the routed repair's margin
# Swaps keep each cell's footprint and pins, so the routing stays as it is. The registers of the
# shift-hold tables and the crossings' synchronizers keep their threshold, since this session times
# the functional mode alone. The setup margin is 2 ps over the 10 ps that the top's routed repair
# keeps, because the recovery brings many more paths up to the margin, where the sign-off extraction
# can read a path up to 7.5 ps worse.
set held [vt_shift_registers [lmap corner {SS TT FF} { file join $report_dir shift_hold_$corner.tsv }] \
    {*_sync.stage* *_sync.q*}]
vt_recover 12 6 {100 60 40 25 15} $held

# Then try the cells that the steps left, one at a time, and keep each swap whose paths keep both
# margins. Cells taken back early stay frozen in the steps, with many of their neighbours raised at
# the time; alone, many of them fit.
# The refinement leaves the cells on the port paths as they are: on run vault_pair_16 it raised
# them too, the views' setup arcs at the spine inputs grew by up to 44 ps (7 ps on the mean), and
# the top, whose spine paths into the partitions are its closest, needed 4,600 more cells to close.
vt_refine 12 6 3 [dict merge $held [vt_port_cells]]

write_db $block_dir/$stage.odb
report_clock_trees $stage
report_stage $stage
report_stage_corners $stage
