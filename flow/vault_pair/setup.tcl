# vault_pair settings

set block vault_pair
set block_sdc constraints/vault_pair_func.sdc
set block_macros {fakeregfile_64x64}
set block_vts {LVT RVT SLVT}
set block_top_layer M6
set block_dir [flow_env FLOW_OUT build/vault_pair]
set report_dir $block_dir/reports
file mkdir $report_dir
set_thread_count [flow_env FLOW_THREADS 4]

# Outline
# The first synthesis gave 16,092 cells of 2,354 um2, 2,743 of them flip-flops, and the eight
# queue macros. The scan swap adds 2,743 x 0.073 = 200 um2 and the macros take
# 8 x 8.36 x 28.0 = 1,873 um2, so the core must hold 4,427 um2, or 7,027 um2 at 63%.
# The macro column sets the height instead: four macros at a 28.08 um pitch stand 112.3 um
# tall, and above them a 2 um halo and an 8.8 um band of full rows take the spine's lane
# select, so the core is 456 rows (123.12 um) tall. The width stays at the 64 um of the
# partition row, which gives the 1,152 north pins 18 a micron. The core, 62.92 um wide inside
# 0.54 um margins, holds 7,747 um2 and starts at 57% before taps. The room left is for
# the hold buffers at the macros' write pins, about five an input at the fast corner.
set block_die {0 0 64.0 124.2}
set block_core {0.54 0.54 63.46 123.66}
