# vault_pair abstract

source flow/lib/setup.tcl
source flow/vault_pair/setup.tcl
source flow/lib/abstract.tcl
flow_open $block_dir/6_final.odb

# Block every layer up to the top one over the core, so that the top routes only above the
# partition and reaches its pins in the margin at the edge
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}

# Write the band's shapes as they are routed. The default growth merges them into one shape over
# the pins, and the top's wires onto the pins then break its spacing.
write_abstract_lef -bloat_factor 0 $block_dir/vault_pair.lef
puts "abstract: [abstract_merge_pin_wires $block_dir/vault_pair.lef] obstruction rectangles on pins moved into the pins"
