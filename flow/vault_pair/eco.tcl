# vault_pair routed repairs

source flow/lib/setup.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
source flow/vault_pair/setup.tcl
set ::clock_tree_built 1
flow_open_corners $block_dir/5_2_route.odb {SS FF}

# Time on extracted wires, and repair only what still fails
set rules $kit_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
set failing 0
foreach corner {SS FF} {
    foreach delay {max min} {
        lassign [scene_slack $corner $delay] worst total
        if {$worst ne "" && $worst < 0} {
            set failing 1
        }
    }
}
if {$failing} {
    unset_dont_use [get_lib_cells HB*]
    repair_routed_timing -setup_margin 2 -hold_margin 2 -extract_args [list -ext_model_file $rules] \
        -route_args [list -output_drc $report_dir/5_3_eco_drc.rpt]
    set_dont_use $kit_dont_use
} else {
    puts "eco: every corner meets setup and hold, nothing to repair"
}

report_clock_trees 5_3_eco
report_stage 5_3_eco
report_stage_corners 5_3_eco
write_db $block_dir/5_3_eco.odb
