# Layout tool hooks

# Repair setup and hold on a routed layout, reroute what changed and write the router's
# violations to a report
proc flow_repair_routed {setup_margin hold_margin rules drc_report {route_seconds 0} {every_gain 0}} {
    set route_args [list -output_drc $drc_report]
    if {$route_seconds > 0} {
        lappend route_args -droute_time_limit $route_seconds
    }
    set options {}
    if {$every_gain} {
        lappend options -all_gains
    }
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$options \
        -extract_args [list -ext_model_file $rules] -route_args $route_args
}

# Write the failing endpoints of the loaded layout as a table
proc flow_report_failing {file {count 200}} {
    report_failing_paths -format tsv -max_count $count -file $file
}

# Extract the loaded layout's parasitics for timing, estimating nets that are not yet routed
proc flow_extract {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Count the wiring faults (opens, dead ends) of the loaded layout
proc flow_wiring_faults {} {
    return [check_wiring]
}

# Have estimates foretell extraction by the given rules, in place of the layers' mean values
proc flow_estimate_by_rules {rules} {
    set_extraction_rules_file $rules
}

# Foretell detailed routing on the placed layout and write its crowded places
proc flow_check_routability {file} {
    return [check_routability -report_file $file]
}

# Let setup repair on global routes give long late nets wider wires and free neighbours
proc flow_wide_late_nets {widths} {
    set_opt_config -wide_late_nets $widths
}

# Leave out the repairs of nets that neighbours may throw, which no slew or load limit asks for
proc flow_skip_noise_cures {} {
    set_signoff_parts -noise_cures 0
}

# Estimate wires from the layers' resistance and capacitance alone, leaving the extraction rules
# to extraction
proc flow_estimate_by_layers {} {
    set_estimate_model openroad
}
