# vault_pair placement

source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/vault_pair/setup.tcl
flow_open $block_dir/2_floorplan.odb

# Place once to learn where the flops stand
global_placement -density 0.70 -random_seed 1

# Stitch the chains by place, core domain first, then vault and ring
scan_stitch {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
    {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} {cclk vclk rclk} DLLx1_ASAP7_75t_R 5.4

# Buffer the ports, so that no pin drives or loads logic straight from outside
buffer_ports -inputs -outputs

# Place again for timing with the chains in
global_placement -timing_driven -skip_initial_place -density 0.70 -random_seed 1

# Repair slews, loads and fan-out, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# Time at the slow corner with the derates of the constraints
estimate_parasitics -placement
report_stage 3_place
write_db $block_dir/3_place.odb
write_def $block_dir/3_place.def
