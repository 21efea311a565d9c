# xbar timing view of one corner and mode

source flow/xbar/setup.tcl
set ::clock_tree_built 1
set corner [flow_env FLOW_CORNER SS]
set mode [flow_env FLOW_MODE func]
set view [flow_env FLOW_VIEW $block_dir/xbar_${mode}_$corner.lib]

# Derive the constraints without input drivers
# The signed-off constraints drive every input, clock ports included, with BUFx4. A view written
# with them would count that driver into every arc, and the chip's timer adds its own driver on
# top, so the lines are dropped from a copy.
set signed_off [open constraints/xbar_$mode.sdc]
set text [read $signed_off]
close $signed_off
regsub -all -line {^\s*set_driving_cell\s.*$} $text "# driver left to the chip" text
set ::block_sdc [flow_env FLOW_VIEW_SDC $block_dir/xbar_${mode}_${corner}_views.sdc]
set derived [open $::block_sdc w]
puts -nonewline $derived $text
close $derived

# Open the routed top alone at this corner, as the sign-off times each corner
xbar_open $block_dir/6_final.odb [list $corner]
flow_extract $kit_dir/rcx_patterns.rules

# Write the parasitics for the hand-off
set spef [flow_env FLOW_SPEF]
if {$spef ne ""} {
    write_spef $spef
}

write_timing_model -library_name xbar_${mode}_$corner $view
