# Crossbar top, scan shift mode

set shift_period 10000

# Select the shift clock
# With test_mode high every one of the fourteen clock muxes passes sclk, so a single clock on the port
# reaches every root and the tree builder sees no generated clock on a mux output.
set_case_analysis 1 [get_ports test_mode]

# Shift the chains
# The test controller holds scan_en high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# Shift clock
create_clock -name SCLK -period $shift_period [get_ports sclk]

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

# Time ports from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival SCLK]

# Scan ports
# The test controller changes scan_in only on the falling edge of SCLK, half a period after the
# rising edge at the mean register arrival, and samples scan_out on the rising edge.
set_input_delay {*}$outside -max [expr {0.5 * $shift_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min [expr {0.5 * $shift_period}] [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Hold the other pins on the shift clock
# The test controller holds the functional and reset pins through the shift and changes them,
# like scan_in, only on the falling edge of SCLK. A minimum at the rising edge would have the
# routed repair pad the registers behind these pins for shift hold, and the pads on the vault
# credit inputs cost their functional setup. In test mode every reset synchronizer follows its
# pin, so the resets reach logic directly.
set held [get_ports {link*_valid link*_start link*_data[*] vault*_credit ring_in_valid ring_in_data[*] crst_n rrst_n lrst*_n vrst*_n}]
set_input_delay {*}$outside -max [expr {0.5 * $shift_period}] $held
set_input_delay {*}$outside -min [expr {0.5 * $shift_period}] $held
set held [get_ports {link*_token_count[*] vault*_valid vault*_flit[*] vault*_ready ring_out_valid ring_out_data[*] ring_ready}]
set_output_delay {*}$outside -max 5000 $held
set_output_delay {*}$outside -min 0 $held
