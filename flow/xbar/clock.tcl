# xbar clock trees

source flow/xbar/setup.tcl
source flow/lib/clock.tcl
source flow/lib/tree.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
xbar_open $block_dir/3_place.odb {SS FF}
set block [ord::get_db_block]

# Take the buffer macros' clock pins off their gates, so that the tree builder balances the
# registers and the partitions alone and starts no macro tree of its own
set macro_clocks [macro_clock_pins_detach $block_macros {wclk rclk}]

# Keep the builder from cloning the clock muxes
# A clone takes part of a tree's registers off the mux whose SCLK leg the shift balance below
# delays: in run xbar_9 the builder cloned two link muxes and a strip mux, and the strip's
# registers behind the clone missed shift hold by 220 ps.
set mux_roots {cclk rclk lclk0 lclk1 lclk2 lclk3 vclk0 vclk1 vclk2 vclk3 vclk4 vclk5 vclk6 vclk7}
set muxes [get_cells [lmap root $mux_roots { [tree_mux $root] getName }]]
set_dont_touch $muxes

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

# Balance the scan clock across the clock muxes
# In shift every mux passes SCLK, so the registers of all fourteen trees share one clock. The
# trees differ in depth and SCLK reaches the muxes over wires of different length, and the
# vault trees' registers, the partitions' among them, stood about 250 ps after the core tree's,
# which broke hold on every path from a core register to a vault register. Buffers on each
# early mux's SCLK leg (B1) bring its registers to the latest tree's mean arrival. Functional
# timing does not pass these legs.
unset_dont_touch $muxes
create_clock -name SCLK -period 10000 [get_ports sclk]
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
set shift_arrivals [dict create]
dict for {pin arrival} [dict get [::clock_arrival::sinks SCLK] $corner] {
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [lindex [split [get_full_name $pin] /] end]]
    dict lappend shift_arrivals [scan_clock_root $iterm] $arrival
}
for {set pair 0} {$pair < 8} {incr pair} {
    foreach pin {cclk rclk vclk} {
        set root [expr {$pin eq "vclk" ? "vclk$pair" : $pin}]
        set arrival [expr {[tree_arrival u_pair$pair/$pin SCLK $corner] + [block_latency [dict get $views $corner] $pin 20]}]
        dict lappend shift_arrivals $root $arrival
    }
}
set shift_means [dict create]
foreach root $mux_roots {
    if {![dict exists $shift_arrivals $root]} {
        error "clock: no SCLK registers behind the $root mux"
    }
    set values [dict get $shift_arrivals $root]
    dict set shift_means $root [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set shift_target [tcl::mathfunc::max {*}[dict values $shift_means]]
foreach root $mux_roots {
    set mux [tree_mux $root]
    set leg [$mux findITerm B1]
    set mean [dict get $shift_means $root]
    set offset [expr {$mean - [tree_arrival "[$mux getName]/B1" SCLK $corner]}]
    if {$mean < $shift_target - 10} {
        set mean [sink_delay $leg SCLK $shift_target $offset $corner BUFx2_ASAP7_75t_R 40]
    }
    puts [format "clock: shift registers behind the %s mux at %.1f ps, latest tree at %.1f ps" $root $mean $shift_target]
}
unset_case_analysis [get_ports test_mode]
delete_clock [get_clocks SCLK]

# Keep the scan clock's wiring and the clock muxes as balanced
# No functional path times the SCLK net, so later repairs rebuffered it and cloned a link clock's
# mux, and in the first sign-off the link trees' registers received SCLK 340 ps before the core
# tree's (shift hold -229 ps). Every buffer and net from the sclk port to the muxes' SCLK legs,
# and the fourteen muxes themselves, are kept from here on.
set shift_nets [clock_tree_nets sclk]
set shift_buffers {}
foreach net $shift_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|CKBUF)} [[[$iterm getInst] getMaster] getName]]} {
            lappend shift_buffers [[$iterm getInst] getName]
        }
    }
}
set_dont_touch [get_nets [lmap net $shift_nets { $net getName }]]
set_dont_touch [get_cells $shift_buffers]
set_dont_touch $muxes
puts "clock: SCLK kept on [llength $shift_nets] nets and [llength $shift_buffers] buffers, with [llength $muxes] muxes"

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
