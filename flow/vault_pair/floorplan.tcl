# vault_pair floorplan

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/pins.tcl
source flow/lib/power.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/vault_pair/setup.tcl

# Read the netlist
flow_read_views SS
read_verilog $block_dir/synth.v
link_design $block
read_sdc $block_sdc
set_dont_use $kit_dont_use

# Make the outline, rows and tracks
initialize_floorplan -die_area $block_die -core_area $block_core -site $kit_site
source $kit_dir/openRoad/make_tracks.tcl
flow_set_wires

# Report the utilization that the netlist gives the outline
set units [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
lassign $block_core core_left core_bottom core_right core_top
puts [format "die: %.2f x %.2f um, %.0f um2 of cells and macros over %.0f um2 of core, utilization %.1f%% before scan and taps" \
    [lindex $block_die 2] [lindex $block_die 3] $cell_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}] \
    [expr {100 * $cell_area / (($core_right - $core_left) * ($core_top - $core_bottom))}]]

# Stand each port's four queue macros in a column against its own edge, pins turned inward:
# port 0 mirrored at the west edge, port 1 upright at the east edge. The macros holding beat
# bits 0-63 and 128-191 stand next to each other, and so do the other two, because the vault
# side sends each flit from one macro of each pair. The pitch keeps every macro's pins on
# the M4 tracks.
set macro_pitch 28.08
set units [[ord::get_db_block] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_bottom [expr {double([$core yMin]) / $units}]
foreach {port edge orientation} {0 west MY 1 east R0} {
    set macros [macros_of fakeregfile_64x64 u_port${port}.*]
    set width [[[lindex $macros 0] getMaster] getWidth]
    set x [expr {double($edge eq "west" ? [$core xMin] : [$core xMax] - $width) / $units}]
    place_macro_column [lmap index {0 2 1 3} { lindex $macros $index }] $x $core_bottom $macro_pitch $orientation
}

# Cut rows around the macros and place taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

# Place the pins
source flow/vault_pair/pins.tcl

# Build the power grid
# At about 36 mA (9.6 mW in the macros and some 15 mW of logic at 0.7 V) over 7,700 um2, a
# cell rail between M5 straps 5.4 um apart drops about 0.2 mV, and an M5 strap between M6
# straps 5.4 um apart about 0.4 mV, with the M6 straps as the pins. Over a macro (1.2 mW on
# 234 um2) both double. That stays well inside the partition's 1% share (7 mV).
build_power_grid M6 5.4 5.4

# Swap the flops for scan flops
scan_swap_flops scan_en

report_stage 2_floorplan
write_db $block_dir/2_floorplan.odb
