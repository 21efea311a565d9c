# Stage reports

# Write the stage's timing at the loaded corner, its design rule misses and its area
proc report_stage {stage} {
    set path $::report_dir/$stage
    report_checks -path_delay max -group_path_count 1 -format end > ${path}_clocks.txt
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > ${path}_paths.txt
    report_checks -path_delay min -group_path_count 5 -digits 1 > ${path}_hold.txt
    report_tns -digits 1 > ${path}_summary.txt
    report_wns -digits 1 >> ${path}_summary.txt
    report_design_area >> ${path}_summary.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${path}_electrical.txt
    set summary [open ${path}_summary.txt]
    puts "$stage: [read $summary]"
    close $summary
}

# Return the worst slack and the sum of the negative slacks of one corner, setup (max) or
# hold (min), from the list of failing checks
proc scene_slack {corner delay} {
    set kind [expr {$delay eq "max" ? "-max_delay" : "-min_delay"}]
    with_output_to_variable text [list report_checks -scenes $corner -path_delay $delay \
        -group_path_count 1 -format slack_only -digits 3]
    set worst ""
    foreach {- value} [regexp -all -inline {(-?[0-9]+\.[0-9]+)\s*\n} $text] {
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
    }
    # One line a failing endpoint: its path group and its slack
    with_output_to_variable text [list report_check_types -scenes $corner $kind -violators -digits 3]
    set total 0.0
    foreach {- value} [regexp -all -inline -line {^.*\S\s+(-[0-9]+\.[0-9]+)(?:\s+\(VIOLATED\))?\s*$} $text] {
        set total [expr {$total + $value}]
    }
    if {$worst ne "" && $worst < 0 && $total == 0.0} {
        error "scene_slack: $corner $delay slack $worst with no failing endpoint read"
    }
    return [list $worst $total]
}

# Write the setup and hold slack of each corner, with the worst paths of each
proc report_stage_corners {stage} {
    set lines {}
    foreach scene [sta::scenes] {
        set corner [$scene name]
        lassign [scene_slack $corner max] setup_wns setup_tns
        lassign [scene_slack $corner min] hold_wns hold_tns
        lappend lines [format "%-4s setup wns %8.1f tns %9.1f  hold wns %8.1f tns %9.1f" \
            $corner $setup_wns $setup_tns $hold_wns $hold_tns]
        report_checks -scenes $corner -path_delay max -group_path_count 5 -digits 1 > $::report_dir/${stage}_${corner}_setup.txt
        report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 > $::report_dir/${stage}_${corner}_hold.txt
    }
    set file [open $::report_dir/${stage}_corners.txt w]
    puts $file [join $lines \n]
    close $file
    puts "$stage corners:\n[join $lines \n]"
}

# Write the stage's sign-off prerequisites: unconstrained endpoints, supply nets in one piece
# and, once routed, the wiring faults
proc report_stage_checks {stage {routed 0}} {
    set file $::report_dir/${stage}_checks.txt
    sta::redirect_file_begin $file
    check_setup -verbose
    sta::redirect_file_end
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    set out [open $file a]
    if {$routed} {
        puts $out "wiring faults: [flow_wiring_faults]"
    }
    close $out
}
