# Netlist and parasitics of one level for flat timing

source flow/lib/setup.tcl

set level [flow_env FLAT_LEVEL]
set layout [flow_env FLAT_LAYOUT]
set out [flow_env FLAT_OUT build/flat/$level]
set pair_lef [flow_env FLAT_PAIR_LEF build/vault_pair/vault_pair.lef]
if {![file exists $layout]} {
    puts "FAIL: no layout $layout for $level"
    exit 1
}
file mkdir $out/layout $out/parasitics
puts "flat parasitics: $level from $layout"

# Read the top's stage as its own flow opens it, so that an estimate uses the flow's wires
if {$level eq "xbar" && [file extension $layout] eq ".odb"} {
    set ::env(XBAR_PAIR_LEF) $pair_lef
    source flow/xbar/setup.tcl
    set ::clock_tree_built 1
    xbar_open $layout SS
} else {
    set block_vts {LVT RVT SLVT}
    set block_macros [expr {$level eq "xbar" ? "fakeregfile_128x64" : "fakeregfile_64x64"}]
    flow_read_views SS
    if {$level eq "xbar"} {
        read_lef $pair_lef
        read_liberty [file dirname $pair_lef]/vault_pair_SS.lib
    }
    if {[file extension $layout] eq ".def"} {
        read_def $layout
    } else {
        read_db $layout
    }
}
set block [ord::get_db_block]

# Leave cells without signal pins (taps, caps, fillers) out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/layout/final.v

# Find whether the signal nets of two pins or more carry detailed wires
set routed 0
set signals 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
    incr signals
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
puts "flat parasitics: $routed of $signals signal nets routed"

# Extract routed wires, with the kit's via resistances, or estimate them before routing
# The kit gives one set of extraction rules, so the slow, typical and fast corners all read the
# same parasitics, as sign-off's do on this kit.
set source ""
if {$routed == $signals} {
    set rc [open $kit_dir/setRC.tcl]
    foreach {- via ohms} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} [read $rc]] {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$ohms * 1000}]
    }
    close $rc
    define_process_corner -ext_model_index 0 X
    if {[catch {extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules} message]} {
        # A layout that the router left with shorts or opens is refused by extraction. Its
        # global routes still give an estimate, which is marked as such.
        puts "flat parasitics: extraction refused ($message)"
        set source "estimated (-global_routing, extraction refused: $message)"
    } else {
        write_spef $out/parasitics/RC.spef
        set source "extracted"
    }
}
if {$source ne "extracted"} {
    set estimate -global_routing
    if {[catch {estimate_parasitics $estimate -spef_file $out/parasitics/RC.spef} message]} {
        puts "flat parasitics: $estimate failed ($message), estimating from placement"
        set estimate -placement
        estimate_parasitics $estimate -spef_file $out/parasitics/RC.spef
    }
    if {$source eq ""} {
        set source "estimated ($estimate)"
    }
}
foreach corner {SS TT FF} {
    file delete $out/parasitics/$corner.spef
    file link -symbolic $out/parasitics/$corner.spef RC.spef
}
set note [open $out/source.txt w]
puts $note "$level $source from $layout"
close $note
puts "flat parasitics: $level $source, written to $out"
