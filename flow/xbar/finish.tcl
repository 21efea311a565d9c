# xbar fill and final files

source flow/xbar/setup.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
set ::clock_tree_built 1
xbar_open [flow_env FLOW_DATABASE $block_dir/5_4_leakage.odb] {SS FF}

# Fill the rows, with fillers of each threshold since a row takes its neighbours' implant
set fillers {}
foreach suffix {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
global_connect
check_placement

# Write the layout and the netlist
write_db $block_dir/6_final.odb
write_def $block_dir/6_final.def
write_verilog -remove_cells $fillers $block_dir/6_final.v

# Time the final layout on extracted wires
flow_extract $kit_dir/rcx_patterns.rules
report_clock_trees 6_final
report_stage 6_final
report_stage_corners 6_final
report_stage_checks 6_final 1
