# vault_pair clock trees

source flow/lib/setup.tcl
source flow/lib/clock.tcl
source flow/lib/tree.tcl
source flow/lib/report.tcl
source flow/vault_pair/setup.tcl
flow_open_corners $block_dir/3_place.odb {SS FF}

# Take the queue macros' clock pins off their gates, so that the tree builder balances the
# registers alone and does not start a macro tree of its own
set macro_clocks [macro_clock_pins_detach $block_macros {wclk rclk}]

# Build the three trees
# The buffers stand on M5 estimates (the session's wire values). The skew bound keeps the
# builder from spending skew on timing, and the core tree is kept shallow because the top
# balances its own tree to this latency.
estimate_parasitics -placement
clock_tree_synthesis -max_skew 15 -sink_clustering_size 24 -sink_clustering_max_diameter 20 \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -root_buf BUFx16f_ASAP7_75t_SL -apply_ndr none

# Bring the ring and vault trees to the core tree's depth
# In shift all three pins take SCLK from the top, whose shift balance evens out the mean
# register arrival behind each of its clock muxes, the partitions' registers among them. A tree
# here that is shallower than the core tree then gets its pin that much later than the core pin,
# and the crossings into its registers lose that much hold in flat timing (the ring registers
# stood about 75 ps before the core registers at SS with one buffer ahead of the ring tree).
# Buffers ahead of each shallower root bring its registers' mean arrival to the core registers'
# at SS. Functional timing does not see them: the ports count from each clock's mean arrival,
# and the paths between the clocks are crossings.
set ::clock_tree_built 1
read_sdc $block_sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set core_mean [register_mean CCLK SS]
foreach {clock port} {RCLK rclk VCLK vclk} {
    # Leave a tree that one buffer ahead of its root would put beyond the core tree
    if {[register_mean $clock SS] > $core_mean - 15} {
        puts [format "clock: %s registers at %.1f ps, core registers at %.1f ps, left as built" \
            $clock [register_mean $clock SS] $core_mean]
        continue
    }
    set roots [[[$block findBTerm $port] getNet] getITerms]
    set root [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL \
        -load_pins [lmap iterm $roots { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }] \
        -buffer_name ${port}_depth -net_name ${port}_depth_net]
    if {[catch {get_full_name $root} root_name]} {
        set root_name [$root getName]
    }
    estimate_parasitics -placement
    set offset [expr {[register_mean $clock SS] - [tree_arrival $root_name/A $clock SS]}]
    sink_delay [[$block findInst $root_name] findITerm A] $clock $core_mean $offset SS BUFx4_ASAP7_75t_SL 12
}
puts [format "clock: registers at SS, core %.1f ps, vault %.1f ps, ring %.1f ps" \
    [register_mean CCLK SS] [register_mean VCLK SS] [register_mean RCLK SS]]
puts [format "clock: registers at FF, core %.1f ps, vault %.1f ps, ring %.1f ps" \
    [register_mean CCLK FF] [register_mean VCLK FF] [register_mean RCLK FF]]

# Hang each macro gate on the register tree where the macros' clock leads the registers of
# the same clock by about 30 ps at the slow corner. The registers that launch the macros'
# address and data then meet the 50 ps hold of the macro pins with few buffers, and the read
# data leaves early. A strong gate and a buffer at each macro carry the edge along the column.
macro_clock_pins_attach $macro_clocks
macro_gate_buffers BUFx12f_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL

# Stand each macro gate among the buffers that it drives, so that the far macros of a column
# are not clocked later than the near ones
foreach gate_name [macro_gates] {
    set gate [[ord::get_db_block] findInst $gate_name]
    set xs {}
    set ys {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    $gate setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $block_sdc
foreach {clock port} {CCLK cclk VCLK vclk} {
    gates_lead [macro_gates] $clock $port 30 SS
}

# Clock the lane-select registers ahead of the mean. The spine's inputs reach them through
# one AND-OR gate and are timed from the mean arrival with no hold budget. Where the tree
# builder put a single root buffer below the gate, that buffer is taken out and the gate
# drives the next level itself.
# The spine's destination bits into the gate's enable set the partition's setup slack, so the
# gate is held at ICGx5, the largest size without a longer enable setup. Repair had chosen
# ICGx8DC, whose enable setup is 20 ps longer.
set select_gates [lmap inst [get_cells -hier *u_select.u_data_gate.u_icg] { get_name $inst }]
gates_lead $select_gates CCLK cclk 10 SS
set block [ord::get_db_block]
foreach gate_name $select_gates {
    replace_cell $gate_name ICGx5_ASAP7_75t_SL
    set_dont_touch [get_cells $gate_name]
    set gate [$block findInst $gate_name]
    set gated [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set root [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$root getMaster] getName]]} {
        puts "clock: $gate_name drives [llength $loads] pins, not one root buffer, and keeps its tree"
        continue
    }
    set start [clock_arrival_at [gate_sink $gate_name] CCLK SS]
    set below [[$root findITerm Y] getNet]
    foreach iterm [$below getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $gated
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $below
    estimate_parasitics -placement
    puts [format "clock: %s drives its tree directly, its sinks at %.1f ps (were %.1f)" \
        $gate_name [lindex [clock_arrival_at [gate_sink $gate_name] CCLK SS] 1] [lindex $start 1]]
}

# Time the ports from the built tree and repair
set ::clock_tree_built 1
read_sdc $block_sdc
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -skip_last_gasp
# Free the hold cells, which the kit bars elsewhere, because they give the most delay for
# their area
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -warn_on_max_buffer_count
set_dont_use $kit_dont_use
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_trees 4_cts
report_stage 4_cts
report_stage_corners 4_cts
write_db $block_dir/4_cts.odb
