# xbar abstract

source flow/xbar/setup.tcl
flow_read_views SS
read_lef $partition_lef
read_db $block_dir/6_final.odb
set block [ord::get_db_block]

# Find the notch from the die's outline, and the margin that holds the pins
set die_x [lsort -integer -unique [lmap point [[$block getDieAreaPolygon] getPoints] { lindex $point 0 }]]
set die_y [lsort -integer -unique [lmap point [[$block getDieAreaPolygon] getPoints] { lindex $point 1 }]]
if {[llength $die_x] != 3 || [llength $die_y] != 3} {
    error "abstract: die outline with x $die_x and y $die_y is no notched rectangle"
}
set notch_west [lindex $die_x 1]
set notch_south [lindex $die_y 1]
set core [$block getCoreArea]
set margin [expr {[$core xMin] - [lindex $die_x 0]}]

# Block every layer up to the top one over the core, south of the notch and west of it, so that
# the chip routes only above the block and reaches its pins in the margin at the edges
set rectangles [list \
    [list [$core xMin] [$core yMin] [$core xMax] [expr {$notch_south - $margin}]] \
    [list [$core xMin] [expr {$notch_south - $margin}] [expr {$notch_west - $margin}] [$core yMax]]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    foreach rectangle $rectangles {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$rectangle
    }
}
write_abstract_lef [flow_env FLOW_LEF $block_dir/xbar.lef]
