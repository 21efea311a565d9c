# vault_pair routed repairs

source flow/lib/setup.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
source flow/vault_pair/setup.tcl
set ::clock_tree_built 1

set database $block_dir/5_2_route.odb
set stage 5_3_eco
flow_open_corners $database {SS FF}

# Pad the shift-mode crossings with delay cells
# In shift every tree runs on SCLK, so each crossing between the core, vault and ring registers
# is a hold path of one clock, and the shift constraints give each of the three pins the window
# within which the top brings SCLK to it. Each corner's shift timing of the routed layout
# (flow/vault_pair/shift_hold.tcl, one corner a session) lists the endpoints under 20 ps, and
# every register pin among them gets a chain of delay cells of its own up to 5 ps. In
# functional mode these paths are crossings, bounded only by set_max_delay, but a register can
# also take a functional path of its own clock: where a chain at its pin would leave under 25 ps
# of functional setup (the error counters' top bits, whose clear comes from the ring node), the
# chain goes on the startpoint's branch towards it instead. A whole shift-mode hold repair in
# this session buffered functional paths as well and cost 41 ps of functional setup.
source flow/lib/shift_pad.tcl
shift_pad 5 [lmap corner {SS TT FF} { file join $report_dir shift_hold_$corner.tsv }] 25

# Time on extracted wires and repair. The hold margin covers the few picoseconds by which
# the sign-off extraction reads hold worse than this one.
set rules $kit_dir/rcx_patterns.rules
flow_extract $rules
unset_dont_use [get_lib_cells HB*]
flow_repair_routed 2 6 $rules $report_dir/${stage}_drc.rpt
set_dont_use $kit_dont_use

report_clock_trees $stage
report_stage $stage
report_stage_corners $stage
write_db $block_dir/$stage.odb
