# Scan chains of one level's netlist

source flow/lib/kit.tcl

set source $::env(SCAN_SOURCE)
set out_dir $::env(SCAN_OUT)
file mkdir $out_dir

# Read the kit, the level's macros and the netlist, or the placed layout
foreach lef [kit_lefs {LVT RVT SLVT} $::env(SCAN_MACROS)] {
    read_lef $lef
}
foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
}
if {[file extension $source] eq ".def"} {
    read_def $source
} else {
    read_verilog $source
    link_design $::env(SCAN_TOP)
}
puts "scan: read $source"
set block [ord::get_db_block]

# Write the netlist of a layout without the cells that hold no logic
if {[file extension $source] eq ".def"} {
    set empty {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[llength [$master getMTerms]] == 0 || [string match TAPCELL* [$master getName]]} {
            lappend empty [$master getName]
        }
    }
    write_verilog -remove_cells [lsort -unique $empty] $out_dir/netlist.v
    puts "scan: wrote $out_dir/netlist.v"
}

# Return the pin that drives a net, or an empty string
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Return the net on an instance's input pin, or fail
proc input_net {inst pin chain} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "scan: chain $chain reaches [$inst getName], which has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        error "scan: chain $chain is open at [$inst getName]/$pin"
    }
    return $net
}

# Read the chain tables of the partitions, which a chain of this level may pass through
foreach {master table_file} $::env(SCAN_PARTITIONS) {
    set partition_file [open $table_file]
    foreach line [split [read $partition_file] "\n"] {
        if {[string match #* $line] || [llength $line] < 4} continue
        lassign $line chain length latches invert
        set partition_chain($master,$chain) [list $length $invert]
    }
    close $partition_file
}

# Trace each chain back from its output port to its input port, through buffers, inverters,
# lockup latches and the partitions' scan input gates, counting flops and inversions
set chains {}
foreach term [$block getBTerms] {
    if {[regexp {^scan_out\[([0-9]+)\]$} [$term getName] -> chain]} {
        lappend chains $chain
    }
}
if {[llength $chains] == 0} {
    error "scan: $source has no scan_out port"
}
set table [open $out_dir/chains.txt w]
puts $table "# chain length latches invert first_flop last_flop"
foreach chain [lsort -integer $chains] {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {$net eq "NULL" || $net eq ""} {
        error "scan: scan_out\[$chain\] is not connected"
    }
    set flops 0
    set latches 0
    set invert 0
    set order {}
    for {set step 0} {$step < 1000000} {incr step} {
        set source ""
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                set source [$port getName]
            }
        }
        if {$source ne ""} {
            if {$source ne "scan_in\[$chain\]"} {
                error "scan: chain $chain starts at $source"
            }
            break
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "scan: chain $chain has an undriven net [$net getName] after $flops flops"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr flops
            set invert [expr {$invert ^ 1}]
            lappend order [string map {\\ {}} [$inst getName]]
            set net [input_net $inst SI $chain]
        } elseif {[regexp {^scan_out\[([0-9]+)\]$} [[$driver getMTerm] getName] -> inner]
                  && [info exists partition_chain($master,$inner)]} {
            lassign $partition_chain($master,$inner) length inner_invert
            incr flops $length
            set invert [expr {$invert ^ $inner_invert}]
            lappend order "[$inst getName]/scan_out\[$inner\]"
            set net [input_net $inst "scan_in\[$inner\]" $chain]
        } elseif {[string match DLL* $master] || [string match DHL* $master]} {
            incr latches
            set net [input_net $inst D $chain]
        } elseif {[string match AND2* $master] && [string match scan_gate_* [$inst getName]]} {
            # Gate that holds a partition's scan input low outside shift
            set net [input_net $inst A $chain]
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            set net [input_net $inst A $chain]
        } elseif {[string match INV* $master] || [string match CKINV* $master]} {
            set invert [expr {$invert ^ 1}]
            set net [input_net $inst A $chain]
        } else {
            error "scan: chain $chain passes [$inst getName] ($master) after $flops flops"
        }
    }
    if {$source eq ""} {
        error "scan: chain $chain does not reach scan_in\[$chain\]"
    }
    set order [lreverse $order]
    set list_file [open $out_dir/chain$chain.list w]
    puts $list_file [join $order "\n"]
    close $list_file
    puts $table "$chain $flops $latches $invert [lindex $order 0] [lindex $order end]"
    puts "scan: chain $chain has $flops flops, $latches lockup latches, inverts $invert"
}
close $table

# Every flop must be a scan flop on one of the chains
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|SDF|ASYNC)} $master]} {
        lappend plain_flops [$inst getName]
    }
}
set chained 0
foreach chain $chains {
    set list_file [open $out_dir/chain$chain.list]
    foreach name [split [string trim [read $list_file]] "\n"] {
        if {![string match */scan_out* $name]} {
            incr chained
        }
    }
    close $list_file
}
puts "scan: $chained of $scan_flops scan flops on the chains"
if {[llength $plain_flops]} {
    error "scan: [llength $plain_flops] flops have no scan input, such as [lindex $plain_flops 0]"
}
if {$chained != $scan_flops} {
    error "scan: [expr {$scan_flops - $chained}] scan flops are on no chain"
}
