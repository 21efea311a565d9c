# Synthesis of one level by gatesyn

source flow/lib/kit.tcl
set design $::env(FLOW_DESIGN)
set out_dir $::env(FLOW_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(FLOW_THREADS)

# Read the slow corner, macros last since the first library sets the units
set vts $::env(FLOW_VTS)
set macros $::env(FLOW_MACROS)
foreach lib [kit_liberty SS $vts $macros] {
    read_liberty $lib
}
foreach lef [kit_lefs $vts $macros] {
    read_lef $lef
}
set_dont_use $kit_dont_use_synthesis

# Keep every register of the RTL under its name and polarity, so that the sign-off's RTL
# comparison and the scan swap find them. This costs about 5% more cells.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Leave hardened partitions as boxes
set boxes {}
if {[info exists ::env(FLOW_BLACKBOX)]} {
    foreach box $::env(FLOW_BLACKBOX) {
        lappend boxes -blackbox $box
    }
}
read_rtl -top $design {*}$boxes {*}$::env(FLOW_RTL)
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

# Build for a late derate 5% above the layout's, as room for placement and wires
set_timing_derate -late 1.10 -cell_delay
synthesize
write_netlist $out_dir/synth.v

# Report area, cells and the threshold mix
report_results > $report_dir/synth_results.txt
report_cell_usage > $report_dir/synth_cells.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
set counts [dict create total 0 registers 0 macros 0]
dict for {vt suffix} $kit_vt_suffix {
    dict set counts $vt 0
}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    dict incr counts total
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        continue
    }
    if {[regexp {^(DFF|SDF)} $name]} {
        dict incr counts registers
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> suffix]} {
        dict for {vt vt_suffix} $kit_vt_suffix {
            if {$suffix eq $vt_suffix} {
                dict incr counts $vt
            }
        }
    }
}
set summary [open $report_dir/synth_summary.txt w]
dict for {key value} $counts {
    puts $summary [format "%-10s %7d" $key $value]
}
set share [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts total])}]
puts $summary [format "%-10s %7.1f%%" slvt_share $share]
close $summary
puts "synthesis: [dict get $counts total] cells, SLVT [format %.1f $share]%"
