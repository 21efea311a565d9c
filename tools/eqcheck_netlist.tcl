# Netlist of a layout for equivalence

# Read the layout, or a netlist, with the kit's views and the block's macros
source flow/lib/kit.tcl
foreach lef [kit_lefs {LVT RVT SLVT} $::env(EQ_MACROS)] {
    read_lef $lef
}
foreach lef $::env(EQ_BLOCK_LEFS) {
    read_lef $lef
}
if {[file extension $::env(EQ_LAYOUT)] eq ".v"} {
    read_verilog $::env(EQ_LAYOUT)
    link_design $::env(EQ_TOP)
} else {
    read_def $::env(EQ_LAYOUT)
}
set block [ord::get_db_block]

# Write the netlist as the layout holds it
set fillers {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
            lappend fillers [$cell getName]
        }
    }
}
write_verilog -remove_cells $fillers $::env(EQ_NETLIST)

# Take the scan outputs off a copy, as they are off the reference
set removed 0
foreach term [$block getBTerms] {
    if {[string match $::env(EQ_REMOVE_PORTS) [$term getName]]} {
        $term disconnect
        odb::dbBTerm_destroy $term
        incr removed
    }
}
write_verilog -remove_cells $fillers $::env(EQ_CANDIDATE)
puts "equivalence: [llength [$block getInsts]] instances, $removed scan output bits taken off"
