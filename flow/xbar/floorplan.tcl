# Crossbar top, floorplan

source flow/xbar/setup.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
xbar_read_netlist [flow_env XBAR_NETLIST $block_dir/synth.v]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# Hold the outline
# The die is the outline frozen with the RTL: a 2:1 rectangle of 523.8 x 261.9 um (970 sites of
# 0.54 um by 970 rows of 0.27 um), whose notch starts at x = 366.66 um and y = 196.56 um (70% of
# the width on the site grid, 75% of the height rounded up to a whole row), sized then for the
# starting utilization of 56% over the core less the notch. The cells count with the scan flops that replace the plain ones after the
# floorplan, and taps and row-end caps take about 0.2% of the core. The partition row (8 x 58.59 um
# and seven channels of about 4 um, 497 um) fits the width with 12 um to spare at each end, and
# the band above the row (127 um) takes the buffer-macro columns over the spine's lowest 40 um.
set row_height 0.27
set site_width 0.054
set core_margin 1.08
set die_width 523.8
set die_height 261.9
set notch_x 366.66
set notch_y 196.56
set tap_share 0.002
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN(x[0-9])_} [$master getName] {SDFH\1_} twin]} {
        set master [[ord::get_db] findMaster $twin]
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set core [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin) \
    - ($die_width - $notch_x) * ($die_height - $notch_y)}]
set utilization [expr {$used / ($core * (1.0 - $tap_share))}]
puts [format "die: %.2f x %.2f um (%.0f um2 bounding box), %.0f um2 of cells, macros and partitions over %.0f um2 of core, utilization %.1f%%" \
    $die_width $die_height [expr {$die_width * $die_height}] $used $core [expr {100 * $utilization}]]

# Outline
# The notch is kept for the die's test controller. Die and core are drawn as polygons, so that no
# row, cell or pin lands in the notch, and the notch's two edges take the test pins.
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set core_notch_x [expr {$notch_x - $core_margin}]
set core_notch_y [expr {$notch_y - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_margin $core_right $core_notch_y \
        $core_notch_x $core_notch_y $core_notch_x $core_top $core_margin $core_top]
source $platform/openRoad/make_tracks.tcl
xbar_set_wires

# Swap the flops for scan flops
# The swap makes each flop anew, so it comes ahead of the placement groups, which would lose them.
scan_swap_flops scan_en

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
# Keep the top's routes out of the partitions
# The partition's abstract lists its own wires as obstructions and leaves the gaps between them
# open, which the global router takes as room for the top's wires and then overfills. The
# partitions route to M6, so M1 to M6 are closed over each of them. The pins stand on M3 and M5 at
# the north and south edges, so those two layers stay open in a 0.5 um band at each edge, where
# the top's wires come down onto the pins; the horizontal layers close over the whole partition,
# so that the router reaches the pins from outside rather than along the edge.
set pin_band 0.5
foreach entry $partitions {
    set box [[lindex $entry 1] getBBox]
    foreach layer {M1 M2 M3 M4 M5 M6} {
        set band [expr {$layer in {M3 M5} ? round($pin_band * $micron) : 0}]
        odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] \
            [expr {[$box yMin] + $band}] [$box xMax] [expr {[$box yMax] - $band}]
    }
}

puts [format "partition row: pitch %.3f um, channels %.3f um, from x %.3f to %.3f, y %.3f to %.3f" \
    $pair_pitch [expr {$pair_pitch - $pair_width}] $row_left [expr {$row_left + $row_width}] $row_bottom $row_top]

# Place the buffer macros
# Each link's four macros stand in two back-to-back pairs (R0 with pins west, MY with pins east), so
# every pin edge faces a channel that holds its registers. Links 0 and 1 share the west column pair,
# link 0 above link 1, and links 2 and 3 the next; the lowest 40 um of the north band stay free for
# the start of the spine. The macro of beat bits 0 to 63 holds the header, whose length decode runs
# from the macro's read data to the read side's pointers in one cycle, so it stands at the outer
# side of its link's four macros, with its pins toward the open rows: facing west for links 0 and 1,
# east for links 2 and 3.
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
    if {$link >= 2} {
        set quarter [expr {3 - $quarter}]
    }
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

# Move the buffer macros' pins off the M5 tracks
# The macro's M4 pins are 24 nm squares at its pin edge, and the column pitch puts every upright
# macro's pins under an M5 track, which the router then cannot take down onto the pin without
# shorting or crowding the next one (3,156 violations at those edges). A macro whose pins a track
# crosses moves east until their centres fall midway between two tracks.
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m5_origin [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_origin}]
foreach inst $buffers {
    set spans {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        lappend spans [list [$box xMin] [$box xMax]]
    }
    set spans [lsort -unique $spans]
    if {[llength $spans] != 1} {
        error "[$inst getName]: pins at [llength $spans] x spans, expected one edge"
    }
    lassign [lindex $spans 0] pin_left pin_right
    set first [expr {int(ceil(double($pin_left - $m5_origin) / $m5_pitch))}]
    if {$m5_origin + $first * $m5_pitch > $pin_right} continue
    set centre [expr {($pin_left + $pin_right) / 2}]
    set shift [expr {($m5_origin + $m5_pitch / 2 - $centre) % $m5_pitch}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus FIRM
    puts [format "buffer macro %s: %.3f um east, off the M5 track at x %.3f um" [$inst getName] \
        [expr {double($shift) / $micron}] [expr {double($m5_origin + $first * $m5_pitch) / $micron}]]
}

# Hold each link's read control beside its header macro
# The read side's pointers and requests stand in the rows that the header macro's pins face, over
# the height of the link's macros. Its read data and lane registers are left free: they follow the
# macros' pins and the spine.
set last_column_right [expr {$core_margin + $link_margin + 3 * $column_pitch + 2 * $back_to_back}]
for {set link 0} {$link < 4} {incr link} {
    set bottom [expr {$link % 2 == 0 ? $upper_bottom : $lower_bottom}]
    if {$link < 2} {
        set left [expr {$core_margin + 0.5}]
        set right [expr {$core_margin + $link_margin - 0.5}]
    } else {
        set left [expr {$last_column_right + 0.5}]
        set right [expr {$last_column_right + $link_margin - 0.5}]
    }
    set region [odb::dbRegion_create $block link${link}_read]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * $micron)}] [expr {round($bottom * $micron)}] \
        [expr {round($right * $micron)}] [expr {round(($bottom + $buffer_height) * $micron)}]
    set group [odb::dbGroup_create $region link${link}_read]
    set members 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match u_link${link}.u_read.* $name] || [regexp {\.(read_data|lane_data)\\?\[} $name]} continue
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        $group addInst $inst
        incr members
    }
    puts [format "link %d read control: %d flops within x %.1f to %.1f um" $link $members $left $right]
}

# Hold the spine's middle bank at the die's centre line
# The middle registers drive every partition's spine pins, from the west end of the row to the east
# end, so they stand within 45 um of the die's centre line, 8 um clear of the partition row for the
# wires that drop into it. Left free, timing-driven placement pulls them west toward the link units
# and leaves 420 um to the far partition. About 2,200 spine wires leave the bank westward, the
# launch wires in and the wires to partitions 0 to 3 out, so the bank is 80 um tall: in 40 um
# they took 90% of the horizontal tracks at its west side.
set middle_half_width 45.0
set middle_height 80.0
set middle [odb::dbRegion_create $block spine_middle]
$middle setRegionType INCLUSIVE
odb::dbBox_create $middle [expr {round(($die_width / 2 - $middle_half_width) * $micron)}] \
    [expr {round(($row_top + 8.0) * $micron)}] [expr {round(($die_width / 2 + $middle_half_width) * $micron)}] \
    [expr {round(($row_top + 8.0 + $middle_height) * $micron)}]
set group [odb::dbGroup_create $middle spine_middle]
set members 0
foreach inst [$block getInsts] {
    if {[string match u_spine.* [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
puts "spine middle bank: $members cells within $middle_half_width um of x = [expr {$die_width / 2}] um"

# Cut rows and place taps
# A horizontal halo of 2.2 um leaves the 4 um channels between partitions without rows, since nothing
# crosses between partitions, and keeps cells clear of the buffer macros' pin edges.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2.2 -halo_width_y 1.08

# Place the pins and build the power grid
source flow/xbar/pins.tcl
source flow/xbar/power_grid.tcl

report_stage 2_floorplan
write_db $block_dir/2_floorplan.odb
write_def $block_dir/floorplan.def
