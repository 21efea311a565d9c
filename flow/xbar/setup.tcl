# xbar settings

source flow/lib/setup.tcl

set block xbar
set block_sdc [flow_env XBAR_SDC constraints/xbar_func.sdc]
set block_macros {fakeregfile_128x64}
set block_vts {LVT RVT SLVT}
set block_top_layer M7
set block_dir [flow_env FLOW_OUT build/xbar]
set report_dir $block_dir/reports
file mkdir $report_dir
set_thread_count [flow_env FLOW_THREADS 4]
set platform $kit_dir

# Partition views
# The partition's abstract replaces the planned outline as soon as its flow has written one.
set partition_lef [flow_env XBAR_PAIR_LEF]
set partition_lib [flow_env XBAR_PAIR_LIB]

# Read the design at the slow corner
flow_read_views SS
read_lef $partition_lef
if {$partition_lib ne ""} {
    read_liberty $partition_lib
}
read_verilog [flow_env XBAR_NETLIST $block_dir/synth.v]
link_design $block
read_sdc $block_sdc
set_dont_use $kit_dont_use
