# vault_pair port environment and budgets

# Drivers and loads
# The abstract's timing views are written without the driver, because the top times its own
# driver into every arc of the view.
if {![info exists abstract_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The queue macros have a typical view only, so they carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_clock]
set vault_outside [at_mean_arrival $vault_clock]
set ring_outside [at_mean_arrival $ring_clock]

# Spine lanes
set spine [get_ports {spine_data[*] spine_head[*] spine_tail[*] spine_full[*] spine_error[*]}]
set_input_delay {*}$core_outside -max [expr {0.65 * $core_period}] $spine
set_input_delay {*}$core_outside -min 0 $spine

# Spine destinations
# A lane's destination bits enable the clock gate of its select registers, which stands at the
# root of the core tree, about 130 ps ahead of the registers, so the top keeps 60% here.
set spine_dest [get_ports {spine_dest[*]}]
set_input_delay {*}$core_outside -max [expr {0.60 * $core_period}] $spine_dest
set_input_delay {*}$core_outside -min 0 $spine_dest

# Queue returns and core reset
# Both sides register these at the pin, so the top keeps three quarters of the period.
set queue [get_ports {queue_free[*] queue_ready[*]}]
set_output_delay {*}$core_outside -max [expr {0.75 * $core_period}] $queue
set_output_delay {*}$core_outside -min 0 $queue
set_input_delay {*}$core_outside -max [expr {0.75 * $core_period}] [get_ports crst_n]
set_input_delay {*}$core_outside -min 0 [get_ports crst_n]

# Vault ports
set vault_in [get_ports {vault0_credit vault1_credit}]
set vault_out [get_ports {vault0_valid vault0_flit[*] vault0_ready vault1_valid vault1_flit[*] vault1_ready}]
set_input_delay {*}$vault_outside -max [expr {0.5 * $vault_period}] $vault_in
set_input_delay {*}$vault_outside -min 0 $vault_in
set_output_delay {*}$vault_outside -max [expr {0.5 * $vault_period}] $vault_out
set_output_delay {*}$vault_outside -min 0 $vault_out

# Register ring and ring reset
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out
set_input_delay {*}$ring_outside -max [expr {0.75 * $ring_period}] [get_ports rrst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports rrst_n]

# Scan chains
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
