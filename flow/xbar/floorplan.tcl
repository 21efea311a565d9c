# Crossbar top, floorplan

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# Outline
# The die is a 2:1 rectangle less a north-east notch of 30% of the width by 25% of the height, kept for
# the die's test controller. Die and core are drawn as polygons, so that no row, cell or pin lands in the
# notch, and the notch's two edges take the test pins.
set row_height 0.27
set site_width 0.054
set die_width 548.0
set die_height 274.0
set core_margin 1.08
set notch_x [snap [expr {0.70 * $die_width}] $site_width]
set notch_y [snap [expr {0.75 * $die_height}] $row_height]
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set core_notch_x [expr {$notch_x - $core_margin}]
set core_notch_y [expr {$notch_y - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_margin $core_right $core_notch_y \
        $core_notch_x $core_notch_y $core_notch_x $core_top $core_margin $core_top]
source $platform/openRoad/make_tracks.tcl
flow_set_wires

# Keep routes out of the notch
# The global router grids the die's bounding box, so the notch gets routing blockages on every layer.
# They stand 0.2 um off the notch's edges to leave the test pins there room.
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {round(($notch_x + 0.2) * $micron)}] [expr {round(($notch_y + 0.2) * $micron)}] \
        [expr {round($die_width * $micron)}] [expr {round($die_height * $micron)}]
}

# Find the partitions and the buffer macros
set partitions {}
set buffers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "vault_pair"} {
        regexp {u_pair(\d+)} [$inst getName] -> pair
        lappend partitions [list $pair $inst]
    } elseif {$master eq "fakeregfile_128x64"} {
        lappend buffers $inst
    }
}
if {[llength $partitions] != 8 || [llength $buffers] != 16} {
    error "expected 8 partitions and 16 buffer macros, found [llength $partitions] and [llength $buffers]"
}

# Place the partition row
# The partitions stand in one row above an 8 um strip that holds the vault pin registers. All are R0 so
# that their pins repeat at the same offsets. The pitch is a multiple of 0.432 um, the common step of
# the sites and the M3 and M5 tracks, so that every partition's pins fall on the top's tracks.
set strip 8.0
set channel 4.0
set placement_step 0.432
set pair_master [[lindex $partitions 0 1] getMaster]
set pair_width [expr {[$pair_master getWidth] / double($micron)}]
set pair_height [expr {[$pair_master getHeight] / double($micron)}]
set pair_pitch [expr {ceil(($pair_width + $channel) / $placement_step) * $placement_step}]
set row_width [expr {7 * $pair_pitch + $pair_width}]
set row_left [snap [expr {($die_width - $row_width) / 2}] $placement_step]
set row_bottom [expr {ceil(($core_margin + $strip) / $row_height) * $row_height}]
set row_top [expr {$row_bottom + $pair_height}]
foreach entry [lsort -integer -index 0 $partitions] {
    lassign $entry pair inst
    set x [expr {$row_left + $pair * $pair_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $row_bottom] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set pair_span($pair) [list $x [expr {$x + $pair_width}]]
}
puts [format "partition row: pitch %.3f um, channels %.3f um, from x %.3f to %.3f, y %.3f to %.3f" \
    $pair_pitch [expr {$pair_pitch - $pair_width}] $row_left [expr {$row_left + $row_width}] $row_bottom $row_top]

# Place the buffer macros
# Each link's four macros stand in two back-to-back pairs (R0 with pins west, MY with pins east), so
# every pin edge faces a channel that holds its registers. Links 0 and 1 share the west column pair,
# link 0 above link 1, and links 2 and 3 the next; the lowest 40 um of the north band stay free for
# the start of the spine.
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width [expr {[$buffer_master getWidth] / double($micron)}]
set buffer_height [expr {[$buffer_master getHeight] / double($micron)}]
set link_margin 29.16
set buffer_channel 10.8
set back_to_back [expr {ceil($buffer_width / $placement_step) * $placement_step}]
set column_pitch [expr {ceil((2 * $back_to_back + $buffer_channel) / $placement_step) * $placement_step}]
set upper_bottom [snap [expr {$core_top - 1.0 - $buffer_height}] 2.16]
if {$upper_bottom + $buffer_height > $core_top} {
    set upper_bottom [expr {$upper_bottom - 2.16}]
}
set lower_bottom [expr {floor(($upper_bottom - 2.16 - $buffer_height) / 2.16) * 2.16}]
if {$lower_bottom < $row_top + 40.0} {
    error "buffer macros reach into the spine's 40 um"
}
set sorted {}
foreach inst $buffers {
    set name [$inst getName]
    if {![regexp {link\D{0,3}(\d)} $name -> link]} { error "no link number in $name" }
    set slice [lindex [regexp -all -inline {\d+} $name] end]
    lappend sorted [list $link $slice $name]
}
set sorted [lsort -integer -index 0 [lsort -integer -index 1 $sorted]]
foreach entry $sorted {
    lassign $entry link slice name
    set quarter [lsearch -exact [lmap one [lsearch -all -inline -index 0 $sorted $link] {lindex $one 2}] $name]
    set column [expr {2 * ($link / 2) + $quarter / 2}]
    set side [expr {$quarter % 2}]
    set x [expr {$core_margin + $link_margin + $column * $column_pitch + $side * $back_to_back}]
    set y [expr {$link % 2 == 0 ? $upper_bottom : $lower_bottom}]
    set orientation [expr {$side == 0 ? "R0" : "MY"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}
puts [format "buffer macros: columns from x %.3f, rows at y %.3f and %.3f" \
    [expr {$core_margin + $link_margin}] $lower_bottom $upper_bottom]

# Hold the spine's middle bank at the die's centre line
# The middle registers drive every partition's spine pins, from the west end of the row to the east
# end, so they stand within 45 um of x = 274 um near the bottom of the north band, 8 um clear of the
# partition row for the wires that drop into it. Left free, timing-driven placement pulls them west
# toward the link units and leaves 420 um to the far partition.
set middle [odb::dbRegion_create $block spine_middle]
$middle setRegionType INCLUSIVE
odb::dbBox_create $middle [expr {round(($die_width / 2 - 45.0) * $micron)}] [expr {round(($row_top + 8.0) * $micron)}] \
    [expr {round(($die_width / 2 + 45.0) * $micron)}] [expr {round(($row_top + 48.0) * $micron)}]
set group [odb::dbGroup_create $middle spine_middle]
set members 0
foreach inst [$block getInsts] {
    if {[string match u_spine.* [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
puts "spine middle bank: $members cells within 45 um of x = [expr {$die_width / 2}] um"

# Cut rows and place taps
# A horizontal halo of 2.2 um leaves the 4 um channels between partitions without rows, since nothing
# crosses between partitions, and keeps cells clear of the buffer macros' pin edges.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2.2 -halo_width_y 1.08
