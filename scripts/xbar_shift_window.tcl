# xbar shift-clock window at the partitions' pins

source flow/xbar/setup.tcl
source flow/lib/clock.tcl

set corner [flow_env FLOW_CORNER SS]
set database [flow_env FLOW_DATABASE $block_dir/6_final.odb]
set window_file [flow_env XBAR_SHIFT_WINDOW constraints/vault_pair_shift_window.tcl]
foreach file [list $database $window_file [partition_liberty $corner]] {
    if {![file exists $file]} {
        puts "FAIL: no file $file"
        exit 1
    }
}
source $window_file
if {![dict exists $shift_window $corner]} {
    puts "FAIL: no window for $corner in $window_file"
    exit 1
}
set window [dict get $shift_window $corner]

set block_sdc constraints/xbar_shift.sdc
set ::clock_tree_built 1
xbar_open $database [list $corner]
if {[flow_env FLOW_PARASITICS extract] eq "estimate"} {
    estimate_parasitics -placement
} else {
    flow_extract $kit_dir/rcx_patterns.rules
}
puts "shift window check: $database, $corner, window $window_file"

# Return the clock pins from a pin back to the shift clock's port, through buffers, gates and
# the SCLK leg (B1) of each clock mux, nearest first
proc shift_path {inst_name pin_name} {
    set block [ord::get_db_block]
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set path {}
    for {set depth 0} {$depth < 128} {incr depth} {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            return $path
        }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        lappend path "[$inst getName]/[[$driver getMTerm] getName]"
        set master [[$inst getMaster] getName]
        set next NULL
        foreach input [expr {[string match AO22* $master] ? {B1} : {A CLK}}] {
            if {[$inst findITerm $input] ne "NULL"} {
                set next [$inst findITerm $input]
                break
            }
        }
        if {$next eq "NULL"} break
        set iterm $next
    }
    error "no path from $inst_name/$pin_name back to the shift clock's port"
}

# Compare each pair of a copy's pins with the window
# A crossing from one pin's registers to another's keeps its hold inside the partition when SCLK
# reaches the capturing pin, late and derated, no more than that pin's window after it reaches
# the launching pin, early and derated. The partition's shift constraints give each pin an early
# source latency of 0 and a late one of its window. The two paths' shared wiring counts early
# and late alike, so the difference of its derates at the last shared pin is taken off, as
# reconvergence pessimism removal does in timing.
set names {cclk core vclk vault rclk ring}
set failures 0
set worst [dict create]
set copies 0
for {set pair 0} {$pair < 8} {incr pair} {
    set copy u_pair$pair
    if {![llength [get_cells -quiet $copy]]} {
        puts "FAIL: no partition copy $copy"
        incr failures
        continue
    }
    incr copies
    set arrival [dict create]
    set paths [dict create]
    foreach pin {cclk vclk rclk} {
        if {[catch {clock_arrival_at $copy/$pin SCLK $corner} times]} {
            puts "FAIL: no SCLK arrival at $copy/$pin"
            incr failures
            continue
        }
        dict set arrival $pin $times
        dict set paths $pin [shift_path $copy $pin]
    }
    foreach launch {cclk vclk rclk} {
        foreach capture {cclk vclk rclk} {
            if {$launch eq $capture || ![dict exists $arrival $launch] || ![dict exists $arrival $capture]} continue
            set shared ""
            foreach point [dict get $paths $capture] {
                if {$point in [dict get $paths $launch]} {
                    set shared $point
                    break
                }
            }
            set credit 0.0
            if {$shared ne ""} {
                lassign [clock_arrival_at [string map {\\[ [ \\] ]} $shared] SCLK $corner] early late
                set credit [expr {$late - $early}]
            }
            set spread [expr {[lindex [dict get $arrival $capture] 1] - [lindex [dict get $arrival $launch] 0] - $credit}]
            set allowed [dict get $window $capture]
            set crossing "[dict get $names $launch] to [dict get $names $capture]"
            if {![dict exists $worst $crossing] || $spread > [lindex [dict get $worst $crossing] 0]} {
                dict set worst $crossing [list $spread $copy]
            }
            if {$spread > $allowed} {
                puts [format "FAIL: %s %s, SCLK %.1f ps later at %s than at %s, window %.1f ps" \
                    $copy $crossing $spread $capture $launch $allowed]
                incr failures
            }
        }
    }
}
if {$copies != 8} {
    puts "FAIL: $copies partition copies, not 8"
    incr failures
}

# Report the worst spread of each pair
foreach launch {cclk vclk rclk} {
    foreach capture {cclk vclk rclk} {
        if {$launch eq $capture} continue
        set crossing "[dict get $names $launch] to [dict get $names $capture]"
        if {![dict exists $worst $crossing]} {
            puts "FAIL: $crossing not measured"
            incr failures
            continue
        }
        lassign [dict get $worst $crossing] spread copy
        set allowed [dict get $window $capture]
        puts [format "%s: shift window %s %s %.1f ps at %s, window %.1f ps" \
            [expr {$spread <= $allowed ? "pass" : "FAIL"}] $corner $crossing $spread $copy $allowed]
    }
}
puts "$failures failures"
exit [expr {$failures > 0}]
