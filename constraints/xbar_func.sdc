# Crossbar top, functional mode

set core_period  709
set link_period  1066
set vault_period 800
set ring_period  10000

# Select the functional roots
# The clock muxes at the fourteen roots pass the functional clock ports only while test_mode is low.
set_case_analysis 0 [get_ports test_mode]

# Hold scan off
# The test controller keeps scan_en and scan_in low in functional operation, so the scan inputs of the
# flip-flops carry no functional path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

# Core clock
create_clock -name CCLK -period $core_period [get_ports cclk]

# Link clocks
for {set link 0} {$link < 4} {incr link} {
    create_clock -name LCLK$link -period $link_period [get_ports lclk$link]
}

# Vault clocks
for {set pair 0} {$pair < 8} {incr pair} {
    create_clock -name VCLK$pair -period $vault_period [get_ports vclk$pair]
}

# Ring clock
create_clock -name RCLK -period $ring_period [get_ports rclk]

# Set uncertainty
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate for variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the buffer macros further
# The register files have a typical timing view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Link crossings
# Link and core sides exchange Gray pointers, synchronized handshake bits and data held behind them. Each
# crossing keeps a bound of the core period, the shorter of the two, so that a Gray word is never seen with
# two bits changed. Hold between the asynchronous clocks has no meaning and is cut.
for {set link 0} {$link < 4} {incr link} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks CCLK] -to [get_clocks LCLK$link]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks LCLK$link] -to [get_clocks CCLK]
    set_false_path -hold -from [get_clocks CCLK] -to [get_clocks LCLK$link]
    set_false_path -hold -from [get_clocks LCLK$link] -to [get_clocks CCLK]
}

# Ring crossings
# The top node reaches the link counters by a four-phase handshake whose request, acknowledge and held
# snapshot are bounded by the link period, the shorter of the two. Hold across the asynchronous clocks is cut.
for {set link 0} {$link < 4} {incr link} {
    set_max_delay $link_period -ignore_clock_latency -from [get_clocks RCLK] -to [get_clocks LCLK$link]
    set_max_delay $link_period -ignore_clock_latency -from [get_clocks LCLK$link] -to [get_clocks RCLK]
    set_false_path -hold -from [get_clocks RCLK] -to [get_clocks LCLK$link]
    set_false_path -hold -from [get_clocks LCLK$link] -to [get_clocks RCLK]
}

# Scan lockup latches
# The flow stitches the chains with a lockup latch wherever a chain changes clock domain. In functional
# mode scan_en is low, so no register captures what a latch passes, and the shift mode times these
# paths. They still cross between asynchronous clocks here, so each keeps the core period as a bound,
# like the other crossings, and no hold check.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
    set lockup_outputs [get_pins -of_objects $lockups -filter "direction == output"]
    set_max_delay $core_period -ignore_clock_latency -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
}

# Bound the reset pins
# Each reset pin is asynchronous and enters a two-stage synchronizer in its own domain, so it keeps only a
# bound of that domain's period and no hold check. The zero input delay on the domain's clock makes
# the synchronizer's first stage a timed endpoint.
set_max_delay $core_period -ignore_clock_latency -from [get_ports crst_n]
set_input_delay 0 -clock CCLK [get_ports crst_n]
set_false_path -hold -from [get_ports crst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports rrst_n]
set_input_delay 0 -clock RCLK [get_ports rrst_n]
set_false_path -hold -from [get_ports rrst_n]
for {set link 0} {$link < 4} {incr link} {
    # Link reset, synchronized on its link clock
    set_max_delay $link_period -ignore_clock_latency -from [get_ports lrst${link}_n]
    set_input_delay 0 -clock LCLK$link [get_ports lrst${link}_n]
    set_false_path -hold -from [get_ports lrst${link}_n]
}
for {set pair 0} {$pair < 8} {incr pair} {
    # Vault reset, synchronized on its vault clock in the south strip and in the partition
    set_max_delay $vault_period -ignore_clock_latency -from [get_ports vrst${pair}_n]
    set_input_delay 0 -clock VCLK$pair [get_ports vrst${pair}_n]
    set_false_path -hold -from [get_ports vrst${pair}_n]
}

# Time ports from the mean clock arrival
source /opt/signoff/sdc.tcl

# Link ports
for {set link 0} {$link < 4} {incr link} {
    set outside [at_mean_arrival LCLK$link]
    set beats [get_ports [list link${link}_valid link${link}_start link${link}_data[*]]]
    set_input_delay {*}$outside -max 430 $beats
    set_input_delay {*}$outside -min 0 $beats
    set tokens [get_ports link${link}_token_count[*]]
    set_output_delay {*}$outside -max 430 $tokens
    set_output_delay {*}$outside -min 0 $tokens
}

# Vault ports
for {set pair 0} {$pair < 8} {incr pair} {
    set outside [at_mean_arrival VCLK$pair]
    foreach port [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        set credit [get_ports vault${port}_credit]
        set_input_delay {*}$outside -max 360 $credit
        set_input_delay {*}$outside -min 0 $credit
        set flits [get_ports [list vault${port}_valid vault${port}_flit[*] vault${port}_ready]]
        set_output_delay {*}$outside -max 360 $flits
        set_output_delay {*}$outside -min 0 $flits
    }
}

# Ring ports
set outside [at_mean_arrival RCLK]
set words [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$outside -max 5000 $words
set_input_delay {*}$outside -min 0 $words
set words [get_ports {ring_out_valid ring_out_data[*] ring_ready}]
set_output_delay {*}$outside -max 5000 $words
set_output_delay {*}$outside -min 0 $words

# Scan outputs
# The chains are stitched to end on core-clock flops, so the pins keep half a core period.
set outside [at_mean_arrival CCLK]
set_output_delay {*}$outside -max [expr {0.5 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
