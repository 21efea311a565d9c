# vault_pair scan shift mode

# Clocks
# The top's clock muxes put the test clock on all three roots.
create_clock -name SCLK -period 10000 [get_ports {cclk vclk rclk}]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# Vault reset
# The reset synchronizer passes the pin straight through in test mode, so the tester holds
# vrst_n like any other input of the shift clock.
set_input_delay {*}$vault_outside -max [expr {0.5 * $vault_period}] [get_ports vrst_n]
set_input_delay {*}$vault_outside -min 0 [get_ports vrst_n]
