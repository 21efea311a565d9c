# Crossbar top, pin placement

set pin_length 0.3
set half [expr {$pin_length / 2}]

# Place one pin with its outer end on an edge
# The router takes the notch as an obstruction, so a pin that ends on a notch edge breaks the
# end-of-line spacing to it (38 violations that no wire mends). Those pins end 0.1 um inside.
set notch_inset 0.1
proc edge_pin {name edge position} {
    global pin_length half die_width die_height notch_x notch_y notch_inset
    switch $edge {
        west   { place_pin -pin_name $name -layer M4 -location [list $half $position] -pin_size [list $pin_length 0.024] }
        south  { place_pin -pin_name $name -layer M5 -location [list $position $half] -pin_size [list 0.024 $pin_length] }
        north  { place_pin -pin_name $name -layer M5 -location [list $position [expr {$die_height - $half}]] -pin_size [list 0.024 $pin_length] }
        notch_south { place_pin -pin_name $name -layer M5 -location [list $position [expr {$notch_y - $half - $notch_inset}]] -pin_size [list 0.024 $pin_length] }
        notch_west  { place_pin -pin_name $name -layer M4 -location [list [expr {$notch_x - $half - $notch_inset}] $position] -pin_size [list $pin_length 0.024] }
    }
}

# Snap a position to a track of the layer
proc on_track {position layer} {
    lassign [dict get {M4 {0.012 0.048} M5 {0.012 0.048}} $layer] offset pitch
    expr {$offset + round(($position - $offset) / $pitch) * $pitch}
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Link pins
# Each link takes a quarter of the west edge above the partition row, link 0 at the top, with its
# clock and reset among its data pins. Pins stand on every second M4 track.
set link_step 0.096
set link_slot [expr {($die_height - 2.0 - $row_top) / 4}]
for {set link 0} {$link < 4} {incr link} {
    set names [concat [bus link${link}_token_count 3] link${link}_valid link${link}_start \
        [bus link${link}_data 256]]
    set names [linsert $names 134 lclk$link lrst${link}_n]
    set y [on_track [expr {$die_height - 2.0 - $link * $link_slot - ($link_slot - [llength $names] * $link_step) / 2}] M4]
    foreach name $names {
        edge_pin $name west $y
        set y [expr {$y - $link_step}]
    }
}

# Vault pins
# Each partition's two ports leave the south edge within its own span, port 2p in the west half and
# port 2p+1 in the east half, with the vault clock and reset between them, on every fourth M5 track.
set vault_step 0.192
for {set pair 0} {$pair < 8} {incr pair} {
    set names {}
    foreach port [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        lappend names {*}[bus vault${port}_flit 128] vault${port}_valid vault${port}_ready vault${port}_credit
        if {$port % 2 == 0} { lappend names vclk$pair vrst${pair}_n }
    }
    lassign $pair_span($pair) left right
    set x [on_track [expr {($left + $right - [llength $names] * $vault_step) / 2}] M5]
    foreach name $names {
        edge_pin $name south $x
        set x [expr {$x + $vault_step}]
    }
}

# Clock, reset and ring pins
# They enter the north edge around the die's centre line, west of the notch, with the core clock in
# the middle.
set names [concat ring_in_valid [bus ring_in_data 42] rrst_n rclk cclk crst_n ring_ready ring_out_valid \
    [bus ring_out_data 42]]
set x [on_track [expr {$die_width / 2 - [lsearch $names cclk] * $vault_step}] M5]
foreach name $names {
    edge_pin $name north $x
    set x [expr {$x + $vault_step}]
}

# Test pins
# The notch faces the test controller, so the shift clock and the test inputs enter its south edge and
# the scan outputs leave its west edge.
set x [on_track [expr {$notch_x + 10.0}] M5]
foreach name [concat sclk test_mode scan_en [bus scan_in 8]] {
    edge_pin $name notch_south $x
    set x [expr {$x + 0.96}]
}
set y [on_track [expr {$notch_y + 10.0}] M4]
foreach name [bus scan_out 8] {
    edge_pin $name notch_west $y
    set y [expr {$y + 0.96}]
}

# Check that every port has a place
set unplaced [lmap term [$block getBTerms] {
    expr {[$term getFirstPinPlacementStatus] eq "NONE" && [$term getSigType] ni {POWER GROUND} ? [$term getName] : [continue]}
}]
if {[llength $unplaced]} {
    error "[llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
}
puts "pins: [llength [$block getBTerms]] ports placed"
