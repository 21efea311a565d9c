# Layout session set-up

source flow/lib/kit.tcl

# Load the layout tool's hooks, which make names in FLOW_HOOKS
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}

# Return the value of a flow variable from make, or the default
proc flow_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Read the technology, the cells of every threshold and the block's macros at one corner
proc flow_read_views {corner} {
    foreach lef [kit_lefs $::block_vts $::block_macros] {
        read_lef $lef
    }
    foreach lib [kit_liberty $corner $::block_vts $::block_macros] {
        read_liberty $lib
    }
}

# Set the wire values of the kit. Clock wires are estimated on M5, where the tree is routed,
# in place of the kit's mean of all layers, which is nearly three times as resistive.
proc flow_set_wires {} {
    source $::kit_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal M2-$::block_top_layer -clock M4-$::block_top_layer
}

# Open a saved stage of the block with its constraints, at the slow corner unless told
proc flow_open {database {corner SS}} {
    flow_read_views $corner
    read_db $database
    read_sdc $::block_sdc
    flow_set_wires
    set_dont_use $::kit_dont_use
}

# Open a saved stage with one scene for each of several corners, the first for setup
proc flow_open_corners {database corners} {
    define_corners {*}$corners
    foreach lef [kit_lefs $::block_vts $::block_macros] {
        read_lef $lef
    }
    foreach corner $corners {
        foreach lib [kit_liberty $corner $::block_vts $::block_macros] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $database
    read_sdc $::block_sdc
    flow_set_wires
    set_dont_use $::kit_dont_use
}
