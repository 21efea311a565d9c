# xbar settings

source flow/lib/setup.tcl

set block xbar
set block_sdc [flow_env XBAR_SDC constraints/xbar_func.sdc]
set block_macros {fakeregfile_128x64}
set block_vts {LVT RVT SLVT}
set block_top_layer M7
set block_dir [flow_env FLOW_OUT build/xbar]
set report_dir $block_dir/reports
file mkdir $report_dir
set_thread_count [flow_env FLOW_THREADS 6]
set platform $kit_dir

# Partition views
# The partition's abstract replaces the planned outline as soon as its flow has written one, and
# its timing view of each corner stands beside the abstract.
set partition_lef [flow_env XBAR_PAIR_LEF]
set partition_views [file dirname $partition_lef]

proc partition_liberty {corner} {
    set view $::partition_views/vault_pair_$corner.lib
    if {![file exists $view]} {
        error "no partition timing view $view"
    }
    return $view
}

# Read the netlist at the slow corner, for the floorplan
proc xbar_read_netlist {netlist} {
    flow_read_views SS
    read_lef $::partition_lef
    read_liberty [partition_liberty SS]
    read_verilog $netlist
    link_design $::block
    read_sdc $::block_sdc
    set_dont_use $::kit_dont_use
}

# Estimate wires from the kit's extraction rules
# The spine's nets run up to 250 um with eight loads, and the layers' mean values that the kit
# gives for estimates read them at about half the load that the global routes then show, so
# placement and the tree's repairs buffered them too lightly.
proc xbar_set_wires {} {
    flow_set_wires
    flow_estimate_by_rules $::kit_dir/rcx_patterns.rules
    xbar_set_route_capacity
}

# Hold global routing to what detailed routing can fill
# The router takes the supply straps, the partitions' obstructions and the notch off each layer's
# capacity itself, so the adjustments cover only what it does not see. M2 loses about half its
# tracks to the cells' pin access. On M3 to M7 the grid's via stacks and the drops onto the
# partitions' pins take under a tenth. At 0.3 on M3 to M6 the first global route overfilled the
# reduced capacity by 20,299 tracks, which the detailed route then routed clean.
proc xbar_set_route_capacity {} {
    foreach {layer share} {M2 0.5 M3 0.1 M4 0.1 M5 0.1 M6 0.1 M7 0.1} {
        set_global_routing_layer_adjustment $layer $share
    }

    # Keep 0.3 on M5 and M6 over the buffer macros
    # Their own grid puts M5 straps every 1.08 um, five times the core's, with vias up to M6 at
    # each M6 strap. At 0.1 there the detailed route left 79 violations on M5 and M6 over the
    # macro columns (run xbar_g1).
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::block_macros || ![$inst isFixed]} continue
        set box [$inst getBBox]
        set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $units} }]
        foreach layer {M5 M6} {
            set_global_routing_region_adjustment $region -layer $layer -adjustment 0.3
        }
    }
}

# Open a saved stage with one scene a corner, the first for setup
proc xbar_open {database corners} {
    define_corners {*}$corners
    foreach lef [kit_lefs $::block_vts $::block_macros] {
        read_lef $lef
    }
    read_lef $::partition_lef
    foreach corner $corners {
        foreach lib [kit_liberty $corner $::block_vts $::block_macros] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner [partition_liberty $corner]
    }
    read_db $database
    read_sdc $::block_sdc
    xbar_set_wires
    set_dont_use $::kit_dont_use
}
