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

# Tie the partitions' scan inputs low in the copy, as the RTL does. The layout drives them from
# the top's chains, and with scan_en held low a partition reads none of them, which its own
# proof covers.
set tied 0
if {$::env(EQ_TIE_BOX_PINS) ne ""} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] equivalence_tie]
    set low [odb::dbNet_create $block equivalence_low]
    [$tie findITerm L] connect $low
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[string match $::env(EQ_TIE_BOX_PINS) [[$iterm getMTerm] getName]]} {
                $iterm disconnect
                $iterm connect $low
                incr tied
            }
        }
    }
}
write_verilog -remove_cells $fillers $::env(EQ_CANDIDATE)
puts "equivalence: [llength [$block getInsts]] instances, $removed scan output bits taken off, $tied partition scan inputs tied low"
