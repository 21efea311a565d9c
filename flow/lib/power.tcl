# Power grid

# Build the grid of a hardened level whose supply pins stand on its top straps. The cells' M1
# rails are doubled on M2, as ASAP7's rails need, and joined through stacked vias to upright
# M5 straps, which cross level straps on the top layer. Macros join the M5 straps from their
# own M4 supply stripes, so the straps run over them too.
proc build_power_grid {top_layer m5_pitch top_pitch} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS

    # Cell rails and straps
    define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
    add_pdn_stripe -grid core -layer $top_layer -width 0.288 -spacing 0.096 -pitch $top_pitch -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers [list M5 $top_layer]

    # Macros in any orientation
    define_pdn_grid -name macros -voltage_domains CORE -macro -halo {2.0 2.0 2.0 2.0} -default
    add_pdn_connect -grid macros -layers {M4 M5}

    pdngen
}
