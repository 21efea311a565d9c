# vault_pair routed repairs

source flow/lib/setup.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
source flow/vault_pair/setup.tcl
set ::clock_tree_built 1

set database $block_dir/5_2_route.odb
set stage 5_3_eco
flow_open_corners $database {SS FF}

# Delay the shift-mode crossings into the synchronizers
# In shift every tree runs on SCLK, so a synchronizer's first stage on a deeper tree than the
# register that feeds it sees its data early: the ring's requests into the counters'
# synchronizers (about 36 ps at FF), the vault side's Gray pointer and handshake flags into the
# core side's, and the raw vault reset into its synchronizer. A whole shift-mode hold repair
# buffered functional paths as well and cost 41 ps of functional setup, so each of these pins
# gets one delay cell of its own. In functional mode they are crossings, bounded only by
# set_max_delay.
set crossing_delays {
    {u_port*_counter.u_req_sync.stage1$_DFF_P_/D} 4 HB4xp67_ASAP7_75t_R
    {u_port*.u_write.u_freed_sync.stage1*/D} 14 HB3xp67_ASAP7_75t_R
    {u_port*.u_write.u_handshake.u_*_sync.stage1$_DFF_P_/D} 4 HB3xp67_ASAP7_75t_R
    {u_vault_reset_sync.stage1_n$_DFF_P_/D} 1 HB2xp67_ASAP7_75t_R
}
set delay_count 0
foreach {pattern expected cell} $crossing_delays {
    set pins [get_pins $pattern]
    if {[llength $pins] != $expected} {
        error "eco: $pattern matches [llength $pins] pins, not $expected"
    }
    foreach pin $pins {
        set name shift_hold_$delay_count
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net
        incr delay_count
    }
}
set_dont_touch [get_cells shift_hold_*]
puts "eco: $delay_count delay cells on shift-mode crossings"

# Legalize the delay cells alone, with every other cell held where it is routed
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match shift_hold_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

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
