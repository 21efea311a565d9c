# xbar clock trees

source flow/xbar/setup.tcl
source flow/lib/clock.tcl
source flow/lib/tree.tcl
source flow/lib/report.tcl
xbar_open $block_dir/3_place.odb {SS FF}
set block [ord::get_db_block]

# Take the buffer macros' clock pins off their gates, so that the tree builder balances the
# registers and the partitions alone and starts no macro tree of its own
set macro_clocks [macro_clock_pins_detach $block_macros {wclk rclk}]

# Build the trees
# Each functional clock enters its clock mux and fans out to the top's registers and, for the
# core, vault and ring clocks, to the partitions' pins. The builder counts the partition's own
# tree behind each pin from its timing view, so that the partition's registers land among the
# top's. The buffers stand on M5 estimates (the session's wire values), and the skew bound keeps
# the builder from spending skew on timing.
estimate_parasitics -placement
clock_tree_synthesis -max_skew 20 -sink_clustering_size 24 -sink_clustering_max_diameter 25 \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -root_buf BUFx16f_ASAP7_75t_SL -apply_ndr none

# Put the macros back, with a strong gate and a buffer at each macro
macro_clock_pins_attach $macro_clocks
macro_gate_buffers BUFx12f_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $block_sdc

# Clock each buffer macro 30 ps ahead of its registers
# The write port's address and data registers (link clock) and the read port's address
# registers (core clock) then meet the macros' 50 ps hold with few buffers, and the read data
# leaves early.
set corner SS
set clocks {CCLK cclk LCLK0 lclk0 LCLK1 lclk1 LCLK2 lclk2 LCLK3 lclk3}
foreach {clock port} $clocks {
    set taps [tree_taps [tree_nets $port] $clock $corner]
    set target [expr {[register_mean $clock $corner] - 30}]
    foreach gate_name [macro_gates] {
        set gate [$block findInst $gate_name]
        set probe [gate_sink $gate_name]
        if {[catch {tree_arrival $probe $clock $corner} sink]} continue
        set offset [expr {$sink - [tree_arrival "$gate_name/CLK" $clock $corner]}]
        sink_to_target [$gate findITerm CLK] $clock $taps $target $offset $corner
    }
}

# Balance the partitions against the top's registers
# A partition's registers sit its own latency behind its clock pin (the midpoint of its
# timing view's earliest and latest register at a 20 ps slew). The builder lands them early,
# so a pin whose registers come over 10 ps before the top's mean gets buffers in front of it.
set views [dict create SS [partition_liberty SS]]
set balanced {}
foreach {clock pin} {CCLK cclk VCLK vclk RCLK rclk} {
    set offset [block_latency [dict get $views $corner] $pin 20]
    for {set pair 0} {$pair < 8} {incr pair} {
        set name [expr {$clock eq "VCLK" ? "VCLK$pair" : $clock}]
        set iterm [[$block findInst u_pair$pair] findITerm $pin]
        set target [register_mean $name $corner]
        set arrival [expr {[tree_arrival "u_pair$pair/$pin" $name $corner] + $offset}]
        if {$arrival < $target - 10} {
            set arrival [sink_delay $iterm $name $target $offset $corner BUFx4_ASAP7_75t_R 6]
        }
        lappend balanced [format "%-6s u_pair%d/%s registers at %.1f ps, top registers at %.1f ps" \
            $name $pair $pin $arrival $target]
    }
}
puts "clock: partitions at $corner\n[join $balanced \n]"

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
