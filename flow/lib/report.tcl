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
