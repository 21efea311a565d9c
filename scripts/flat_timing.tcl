# Flat timing of the crossbar at one mode and corner

source flow/lib/kit.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set top_dir [setting FLAT_TOP build/flat/xbar]
set pair_dir [setting FLAT_PAIR build/flat/vault_pair]
set sdc [setting FLAT_SDC constraints/xbar_$mode.sdc]
set out [setting FLAT_OUT build/flat/${mode}_$corner]
set pairs 8
file mkdir $out
file delete $out/slack.tsv $out/clocks.tsv
puts "flat timing: $mode mode at $corner"

# Check every input before the long reads
set inputs [list $top_dir/layout/final.v $pair_dir/layout/final.v \
    $top_dir/parasitics/$corner.spef $pair_dir/parasitics/$corner.spef $sdc]
set missing 0
foreach input $inputs {
    if {![file exists $input]} {
        puts "FAIL: missing $input"
        incr missing
    }
}
if {$missing} {
    exit 1
}

# Copy the sequential views without the clock gates' enable condition
# The kit's ICG arcs from CLK to GCLK hold only while ENA or SE is high, so a gate whose
# enable is held by case analysis would pass no clock and leave its registers untimed.
set libraries {}
file mkdir $out/liberty
foreach library [kit_liberty $corner {LVT RVT SLVT} {fakeregfile_128x64 fakeregfile_64x64}] {
    if {[string match *_SEQ_* $library]} {
        set source [open $library]
        set text [read $source]
        close $source
        set copy $out/liberty/[file tail $library]
        set sink [open $copy w]
        puts -nonewline $sink [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
        close $sink
        set library $copy
    }
    lappend libraries $library
}
suppress_msg 1212
foreach library $libraries {
    read_liberty $library
}

# Link the top over the partition's own netlist
read_verilog $pair_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design xbar
set copies [llength [get_cells -filter "ref_name == vault_pair" *]]
if {$copies != $pairs} {
    puts "FAIL: $copies partition copies linked, expected $pairs"
    exit 1
}
if {[llength [get_lib_cells -quiet */vault_pair]]} {
    puts "FAIL: a timing view of vault_pair was read, so the partition would be a box"
    exit 1
}
puts "flat timing: linked xbar with $copies copies of vault_pair, [llength [get_cells -hierarchical *]] instances"

# Read the top's parasitics, then each copy's under its instance
proc read_parasitics {file args} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
    read_spef {*}$args $file
    sta::set_path_divider /
}
read_parasitics $top_dir/parasitics/$corner.spef
for {set pair 0} {$pair < $pairs} {incr pair} {
    read_parasitics $pair_dir/parasitics/$corner.spef -path u_pair$pair
}
report_parasitic_annotation -report_unannotated > $out/annotation.txt

# Require parasitics on every driver that has a load
# Unused outputs and tie cells with nothing to drive are left out of the parasitics.
set file [open $out/annotation.txt]
set loaded 0
foreach line [split [read $file] \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    foreach net [get_nets -quiet -of_objects $pin] {
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            puts "FAIL: no parasitics on the loaded net of $name"
            incr loaded
        }
    }
}
close $file
if {$loaded} {
    exit 1
}
puts "flat timing: parasitics read, every loaded net annotated"

# Read the top's constraints of the mode, with the tree built
# The specification times each top port from the mean clock arrival at the top's own registers,
# and the partitions' registers do not count toward it. The constraints name the register nearest
# that mean through sign-off's helper, which takes every register clock pin of the session. A
# session of the top alone sees no partition register (its views are no registers) and no
# register file (the helper leaves block macros out where a layout is loaded); flat, both are
# there, and the helper took a register file's clock pin (xbar_17) or a lockup latch's (xbar_20)
# as the ports' reference, 60 ps after the top's own mean at FF. While the constraints are read,
# the helper's register list leaves out the partitions' registers and the register files.
set ::flat_reference_filter 1
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
    set found [::sta::all_registers_flat {*}$args]
    if {!$::flat_reference_filter || "-clock_pins" ni $args} {
        return $found
    }
    set kept {}
    foreach pin $found {
        if {[string match {u_pair[0-9]/*} [sta::get_full_name $pin]]} continue
        if {[string match fakeregfile* [[[$pin instance] cell] name]]} continue
        lappend kept $pin
    }
    return $kept
}
set ::clock_tree_built 1
source $sdc
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
set ::flat_reference_filter 0

# Bound the partitions' crossings
# The top's constraints see each partition as a box. Flat, each copy's crossings between the core,
# its vault and the ring clock take the partition's own bounds, at the shorter period of the two
# clocks and without a hold check, on the endpoints inside that copy only.
if {$mode eq "func"} {
    set inside {}
    foreach clock [lmap one [get_clocks {CCLK RCLK VCLK*}] { get_name $one }] {
        foreach pin [all_registers -clock $clock -data_pins] {
            if {[regexp {^u_pair([0-9])/} [get_full_name $pin] -> pair]} {
                dict lappend inside $clock,$pair $pin
            }
        }
    }
    for {set pair 0} {$pair < $pairs} {incr pair} {
        set vault VCLK$pair
        foreach {from to bound} [list CCLK $vault $core_period $vault CCLK $core_period \
                RCLK CCLK $core_period CCLK RCLK $core_period RCLK $vault $vault_period $vault RCLK $vault_period] {
            if {![dict exists $inside $to,$pair]} continue
            set ends [dict get $inside $to,$pair]
            set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to $ends
            set_false_path -hold -from [get_clocks $from] -to $ends
        }
    }
}
puts "flat timing: constraints read from $sdc"

# Check the constraints
check_setup -verbose > $out/check_setup.txt

# Collect each level's endpoints: register data pins in the partitions, the rest at the top
set pair_ends {}
set top_ends [get_ports -quiet [all_outputs]]
foreach pin [all_registers -data_pins] {
    if {[string match {u_pair[0-9]/*} [get_full_name $pin]]} {
        lappend pair_ends $pin
    } else {
        lappend top_ends $pin
    }
}

# Return the worst slack over the given endpoints, setup (max) or hold (min), in ps, with the
# path's start and end
proc worst {delay ends} {
    set found {"" "" ""}
    foreach end [find_timing_paths -path_delay $delay -to $ends -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {[lindex $found 0] eq "" || $slack < [lindex $found 0]} {
            set found [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    return $found
}

# Report the worst slack of each level's endpoints and of the whole chip
set results [open $out/slack.tsv w]
foreach {delay check} {max setup min hold} {
    set chip [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    puts $results "$check\tchip\t$chip\t\t"
    puts [format "flat timing: %s %s %s worst %.1f ps" $mode $corner $check $chip]
    foreach {scope ends} [list top $top_ends vault_pair $pair_ends] {
        lassign [worst $delay $ends] slack from to
        puts $results "$check\t$scope\t$slack\t$from\t$to"
        puts "flat timing: $mode $corner $check at $scope endpoints $slack ps, $from to $to"
    }
    report_checks -path_delay $delay -group_path_count 5 -digits 1 -fields {slew cap fanout} > $out/$check.rpt
    report_checks -path_delay $delay -to $pair_ends -group_path_count 3 -digits 1 > $out/${check}_vault_pair.rpt
}
close $results

# Measure each clock's latency at every register, midway between early and late
# Clock gates and macros are left out, as the targets count registers.
set clocks [open $out/clocks.tsv w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set head "($name ^) r "
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            set level [expr {[string match {u_pair[0-9]/*} [get_full_name $pin]] ? [lindex [split [get_full_name $pin] /] 0] : "top"}]
            puts $clocks "$name\t$level\t[format %.1f [expr {($early + $late) / 2}]]"
        }
    }
}
close $clocks
puts "flat timing: done"
