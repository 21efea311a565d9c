# vault_pair scan shift mode

# Clocks
# The top's clock muxes put the test clock on all three roots. Each pin takes a clock of its own,
# of the same period and edges, so that each can carry its window below as source latency. The
# three are one clock to the crossing check (related_clocks in the sign-off configuration). The
# clock check and the timing views set shift_window_off and see one clock on the three pins.
source constraints/vault_pair_shift_window.tcl
set shift_window_on [expr {![info exists ::shift_window_off] || !$::shift_window_off}]
if {$shift_window_on} {
    create_clock -name SCLK -period 10000 [get_ports cclk]
    create_clock -name SCLK_VAULT -period 10000 [get_ports vclk]
    create_clock -name SCLK_RING -period 10000 [get_ports rclk]
} else {
    create_clock -name SCLK -period 10000 [get_ports {cclk vclk rclk}]
}
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Allow for the top's spread between the three pins
# At the top SCLK reaches cclk, vclk and rclk through three clock muxes and trees, which do not
# bring it to the three pins at once. Each pin's clock has an early source latency of 0 and a
# late one of the window to which the top holds its copies, so that every crossing between two
# pins' registers closes hold for any arrival inside it. Paths within one pin's tree share that
# latency, and reconvergence pessimism removal takes it out again.
if {$shift_window_on} {
    set window [dict get $shift_window [shift_window_corner]]
    foreach {clock pin} {SCLK cclk SCLK_VAULT vclk SCLK_RING rclk} {
        set_clock_latency -source -early 0 [get_clocks $clock]
        set_clock_latency -source -late [dict get $window $pin] [get_clocks $clock]
    }
}

# Test pins
# Hold test_mode high, as the top's clock muxes and reset bypasses see it in scan.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high so that every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Interfaces
set core_clock SCLK
set core_period 10000
set vault_clock [expr {$shift_window_on ? "SCLK_VAULT" : "SCLK"}]
set vault_period 10000
set ring_clock [expr {$shift_window_on ? "SCLK_RING" : "SCLK"}]
set ring_period 10000
source constraints/vault_pair_ports.sdc

# Keep the window off the ports
# The window moves the partition's pins against each other, while the top times the port paths
# against its own trees through the partition's view. A port's budget counts from its reference
# register's clock, whose late source latency sign-off keeps against the port, so each input's
# minimum delay takes the window of the pin whose registers capture it, and each output's that
# of its reference register's pin.
if {$shift_window_on} {
    set outside [dict create cclk $core_outside vclk $vault_outside rclk $ring_outside]
    foreach {ports pin} [list $spine cclk $spine_dest cclk [get_ports crst_n] cclk $vault_in vclk \
            $ring_in rclk [get_ports rrst_n] rclk] {
        set_input_delay {*}[dict get $outside $pin] -min [dict get $window $pin] $ports
    }
    foreach port [get_ports {scan_in[*]}] {
        set pin [shift_window_scan_root [get_full_name $port]]
        set_input_delay {*}$core_outside -min [dict get $window $pin] $port
    }
    foreach {ports pin} [list $queue cclk [get_ports {scan_out[*]}] cclk $vault_out vclk $ring_out rclk] {
        set_output_delay {*}[dict get $outside $pin] -min [dict get $window $pin] $ports
    }
}

# Vault reset
# The reset synchronizer passes the pin straight through in test mode, and at the top the pin
# is the vault reset port behind buffers alone. The test controller changes it only on the
# falling edge of SCLK, half a period after the rising edge, and holds it through the shift.
set_input_delay {*}$vault_outside -max [expr {0.5 * $vault_period}] [get_ports vrst_n]
set_input_delay {*}$vault_outside -min [expr {0.5 * $vault_period}] [get_ports vrst_n]
