# vault_pair functional mode

# Clocks
create_clock -name CCLK -period 709 [get_ports cclk]
create_clock -name VCLK -period 800 [get_ports vclk]
create_clock -name RCLK -period 10000 [get_ports rclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins
# Hold test_mode low so that the vault reset goes through its synchronizer.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low so that every flop captures its functional data.
set_case_analysis 0 [get_ports scan_en]

# Interfaces
set core_clock CCLK
set core_period 709
set vault_clock VCLK
set vault_period 800
set ring_clock RCLK
set ring_period 10000
source constraints/vault_pair_ports.sdc

# Vault reset
# vrst_n is the raw vault reset and enters a two-flop synchronizer on VCLK. Bound its wire
# to one vault period.
set_max_delay 800 -from [get_ports vrst_n]
# Give vrst_n a clock as well, so that its synchronizer's first stage is a timed endpoint;
# the bound above still sets its arrival
set_input_delay 0 -clock VCLK [get_ports vrst_n]
# Drop hold on the raw vault reset, which the synchronizer makes safe
set_false_path -hold -from [get_ports vrst_n]

# Crossings
# Every path between two clocks is a Gray pointer, a synchronized handshake bit or data held
# behind one, such as a ring counter's snapshot. Each direction is bounded at the shorter period
# of its two clocks, so that the bits of a pointer never arrive a destination cycle apart, and
# loses its hold check, which the synchronizers make safe.

# Bound core to vault at the core period
set_max_delay 709 -ignore_clock_latency -from [get_clocks CCLK] -to [get_clocks VCLK]
# Drop hold from core to vault, which crosses through synchronizers
set_false_path -hold -from [get_clocks CCLK] -to [get_clocks VCLK]

# Bound vault to core at the core period
set_max_delay 709 -ignore_clock_latency -from [get_clocks VCLK] -to [get_clocks CCLK]
# Drop hold from vault to core, which crosses through synchronizers
set_false_path -hold -from [get_clocks VCLK] -to [get_clocks CCLK]

# Bound ring to core at the core period
set_max_delay 709 -ignore_clock_latency -from [get_clocks RCLK] -to [get_clocks CCLK]
# Drop hold from ring to core, which crosses through synchronizers
set_false_path -hold -from [get_clocks RCLK] -to [get_clocks CCLK]

# Bound core to ring at the core period
set_max_delay 709 -ignore_clock_latency -from [get_clocks CCLK] -to [get_clocks RCLK]
# Drop hold from core to ring, which crosses through synchronizers
set_false_path -hold -from [get_clocks CCLK] -to [get_clocks RCLK]

# Bound ring to vault at the vault period
set_max_delay 800 -ignore_clock_latency -from [get_clocks RCLK] -to [get_clocks VCLK]
# Drop hold from ring to vault, which crosses through synchronizers
set_false_path -hold -from [get_clocks RCLK] -to [get_clocks VCLK]

# Bound vault to ring at the vault period
set_max_delay 800 -ignore_clock_latency -from [get_clocks VCLK] -to [get_clocks RCLK]
# Drop hold from vault to ring, which crosses through synchronizers
set_false_path -hold -from [get_clocks VCLK] -to [get_clocks RCLK]
