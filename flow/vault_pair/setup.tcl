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
# The die is the outline frozen with the RTL, 58.59 x 124.2 um, and the floorplan reports the
# utilization that the netlist gives it. At the freeze, synthesis gave 16,172 cells of
# 2,316 um2 besides the eight queue macros of 8.36 x 28.0 um (1,873 um2). The scan swap adds 238 um2 and the taps and row-end caps
# 34 um2, so placement starts with 4,461 um2, and at the starting utilization of 63% the
# core must hold 7,081 um2. The macro columns set the height: four macros at a 28.08 um
# pitch stand 112.3 um tall, and above them a 2 um halo and an 8.8 um band of full rows
# take the spine's lane select, so the core is 456 rows (123.12 um) tall. The width is then
# 7,081 / 123.12 = 57.51 um, 1,065 sites, inside 0.54 um margins, and 40.8 um of rows
# stand between the two macro columns.
# The 1,152 north pins stand 20.1 a micron over 98% of the 58.59 um edge and take M3 and
# M5 in turn. That is one pin in 2.8 M3 tracks (0.036 um pitch) and one in 2.1 M5 tracks
# (0.048 um pitch), so each pin keeps at least one free track on either side on its layer.
set block_die {0 0 58.59 124.2}
set block_core {0.54 0.54 58.05 123.66}
