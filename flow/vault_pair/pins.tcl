# vault_pair pins

# North edge, west to east: the ring enters from the partition to the west and leaves to the
# east, and the spine bits are interleaved by lane, so that the four lanes of one beat bit sit
# together over the select that joins them. Lane sidebands, the core clock and reset and the
# queue returns stand in the middle, between the two halves of the beat.
set spine_low {}
set spine_high {}
set spine [port_bits spine_data]
for {set bit 0} {$bit < 256} {incr bit} {
    for {set lane 0} {$lane < 4} {incr lane} {
        if {$bit < 128} {
            lappend spine_low [lindex $spine [expr {256 * $lane + $bit}]]
        } else {
            lappend spine_high [lindex $spine [expr {256 * $lane + $bit}]]
        }
    }
}
set sideband {}
set head [port_bits spine_head]
set tail [port_bits spine_tail]
set full [port_bits spine_full]
set error [port_bits spine_error]
set dest [port_bits spine_dest]
for {set lane 0} {$lane < 4} {incr lane} {
    lappend sideband [lindex $head $lane] [lindex $tail $lane] [lindex $full $lane] [lindex $error $lane]
    lappend sideband [lindex $dest [expr {2 * $lane}]] [lindex $dest [expr {2 * $lane + 1}]]
}
set middle [concat [lrange $sideband 0 11] [port_bits queue_free] crst_n cclk [port_bits queue_ready] [lrange $sideband 12 end]]
set north [concat \
    ring_in_valid [port_bits ring_in_data] rrst_n rclk [port_bits scan_in] scan_en test_mode \
    $spine_low $middle $spine_high \
    [port_bits scan_out] ring_out_valid [port_bits ring_out_data]]
place_edge_pins north $north {M3 M5} 0.01 0.99

# South edge, between the two macro columns: port 0 to the west, port 1 to the east, and the
# vault clock and reset between them
set south [concat \
    [port_bits vault0_flit] vault0_valid vault0_ready vault0_credit \
    vclk vrst_n \
    vault1_credit vault1_ready vault1_valid [port_bits vault1_flit]]
place_edge_pins south $south {M3 M5} 0.2 0.8
