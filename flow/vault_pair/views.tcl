# vault_pair timing view of one corner

source flow/lib/setup.tcl
source flow/vault_pair/setup.tcl

# Read the constraints without the driver at the inputs, which the top adds itself
set abstract_views 1
set ::clock_tree_built 1
set corner [flow_env FLOW_CORNER SS]
flow_open $block_dir/6_final.odb $corner

flow_extract $kit_dir/rcx_patterns.rules
write_timing_model -library_name vault_pair_$corner $block_dir/vault_pair_$corner.lib
