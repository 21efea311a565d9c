# vault_pair scan shift mode

# Clocks
# The top's clock muxes put the test clock on all three roots.
create_clock -name SCLK -period 10000 [get_ports {cclk vclk rclk}]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Allow for the top's spread between the three pins
# At the top SCLK reaches cclk, vclk and rclk through three clock muxes and trees, which do not
# bring it to the three pins at once. Each pin's source latency spans the window to which the top
# holds its copies, so that every crossing between two pins' registers closes hold for any
# arrival inside it. Paths within one pin's tree share that latency, and reconvergence
# pessimism removal takes it out again. The clock check sets shift_window_off to measure the
# partition's own trees.
source constraints/vault_pair_shift_window.tcl
if {![info exists ::shift_window_off] || !$::shift_window_off} {
    set window [dict get $shift_window [shift_window_corner]]
    foreach pin {cclk vclk rclk} {
        set_clock_latency -source -early 0 [get_ports $pin]
        set_clock_latency -source -late [dict get $window $pin] [get_ports $pin]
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
set vault_clock SCLK
set vault_period 10000
set ring_clock SCLK
set ring_period 10000
source constraints/vault_pair_ports.sdc

# Keep the window off the ports
# The window moves the partition's pins against each other, while the top times the port paths
# against its own trees through the partition's view. The port budgets count from the reference
# register of the mean arrival, so each input's minimum delay takes the window of the pin whose
# registers capture it, and each output's gives back the window of the reference register's pin.
if {![info exists ::shift_window_off] || !$::shift_window_off} {
    set captures [list $spine cclk $spine_dest cclk [get_ports crst_n] cclk $vault_in vclk $ring_in rclk \
        [get_ports rrst_n] rclk]
    foreach port [get_ports {scan_in[*]}] {
        lappend captures $port [shift_window_scan_root [get_full_name $port]]
    }
    foreach {ports pin} $captures {
        set_input_delay {*}$core_outside -min [dict get $window $pin] $ports
    }
    set reference_window 0
    set at [lsearch -exact $core_outside -reference_pin]
    if {$at >= 0} {
        set reference_window [dict get $window [shift_window_root [lindex $core_outside $at+1]]]
    }
    foreach ports [list $queue $vault_out $ring_out [get_ports {scan_out[*]}]] {
        set_output_delay {*}$core_outside -min $reference_window $ports
    }
}

# Vault reset
# The reset synchronizer passes the pin straight through in test mode, and at the top the pin
# is the vault reset port behind buffers alone. The test controller changes it only on the
# falling edge of SCLK, half a period after the rising edge, and holds it through the shift.
set_input_delay {*}$vault_outside -max [expr {0.5 * $vault_period}] [get_ports vrst_n]
set_input_delay {*}$vault_outside -min [expr {0.5 * $vault_period}] [get_ports vrst_n]
