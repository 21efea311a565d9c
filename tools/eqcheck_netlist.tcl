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
# A fault on purpose: swap the nets of two instance pins, given as "INST PIN INST PIN"
set swapped ""
if {[info exists ::env(EQ_SWAP_PINS)] && $::env(EQ_SWAP_PINS) ne ""} {
    lassign $::env(EQ_SWAP_PINS) inst_a pin_a inst_b pin_b
    foreach name [list $inst_a $inst_b] {
        if {[$block findInst $name] eq "NULL"} {
            puts "equivalence: ERROR no instance $name to swap a pin of"
            exit 1
        }
    }
    set iterm_a [[$block findInst $inst_a] findITerm $pin_a]
    set iterm_b [[$block findInst $inst_b] findITerm $pin_b]
    set net_a [$iterm_a getNet]
    set net_b [$iterm_b getNet]
    if {$net_a eq "NULL" || $net_b eq "NULL" || [$net_a getName] eq [$net_b getName]} {
        puts "equivalence: ERROR the pins to swap are not on two different nets"
        exit 1
    }
    $iterm_a disconnect
    $iterm_b disconnect
    $iterm_a connect $net_b
    $iterm_b connect $net_a
    set swapped ", $inst_a/$pin_a moved to net [$net_b getName] and $inst_b/$pin_b to net [$net_a getName]"
}
write_verilog -remove_cells $fillers $::env(EQ_CANDIDATE)
set kept 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $fillers [[$inst getMaster] getName]] < 0} {
        incr kept
    }
}
puts "equivalence: $kept instances without tap, filler and decap cells, $removed scan output bits taken off, $tied partition scan inputs tied low$swapped"
