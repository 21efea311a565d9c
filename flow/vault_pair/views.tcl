# vault_pair timing view of one corner

source flow/lib/setup.tcl
source flow/vault_pair/setup.tcl

# Read the constraints without the driver at the inputs, which the top adds itself
set abstract_views 1
set ::clock_tree_built 1
set corner [flow_env FLOW_CORNER SS]
set mode [flow_env FLOW_MODE func]
set block_sdc constraints/vault_pair_$mode.sdc
# Leave the window of the top's shift-clock pins out of the arcs: it is the partition's own
# allowance, and the top times its pins as they are
set ::shift_window_off 1
flow_open $block_dir/6_final.odb $corner

flow_extract $kit_dir/rcx_patterns.rules

# Write the parasitics for the hand-off
set spef [flow_env FLOW_SPEF]
if {$spef ne ""} {
    write_spef $spef
}

# Name the shift views apart from the functional ones, which the top reads
if {$mode eq "func"} {
    set view [flow_env FLOW_VIEW $block_dir/vault_pair_$corner.lib]
    write_timing_model -library_name vault_pair_$corner $view
} else {
    set view [flow_env FLOW_VIEW $block_dir/vault_pair_${mode}_$corner.lib]
    write_timing_model -library_name vault_pair_${mode}_$corner $view
}
