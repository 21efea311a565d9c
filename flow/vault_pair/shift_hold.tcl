# vault_pair shift-mode hold at one corner

source flow/lib/setup.tcl
source flow/vault_pair/setup.tcl
set ::clock_tree_built 1
set corner [flow_env FLOW_CORNER SS]
set database [flow_env FLOW_DATABASE $block_dir/5_2_route.odb]
set bound [flow_env SHIFT_HOLD_BOUND 20]
set table [flow_env SHIFT_HOLD_TABLE $report_dir/shift_hold_$corner.tsv]

# Time the shift constraints alone, at one corner, with the window of the top's pins
set ::block_sdc constraints/vault_pair_shift.sdc
flow_open $database $corner
flow_extract $kit_dir/rcx_patterns.rules

# One line a path: startpoint (type) endpoint (type) slack
with_output_to_variable text [list report_checks -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $bound -format summary -digits 2 -no_line_splits]
set rows {}
set seen 0
foreach line [split $text \n] {
    if {![regexp {^\S+ \(} $line]} continue
    incr seen
    if {![regexp {^(\S+) \([^)]*\)\s+(\S+) \([^)]*\)\s+(-?[0-9]+\.[0-9]+)\s*(\(VIOLATED\))?\s*$} $line \
            -> start end slack]} {
        error "shift_hold: unparsed line: $line"
    }
    # Leave paths from input ports to the top, which times them against the partition's view
    if {[string first / $start] < 0} continue
    lappend rows [join [list $end $start $slack] \t]
}
set ports [expr {$seen - [llength $rows]}]
set file [open $table w]
puts $file "# vault_pair shift-mode hold at $corner under $bound ps with the window of the top's pins, from $database; written by flow/vault_pair/shift_hold.tcl"
puts $file [join [list endpoint startpoint slack_ps] \t]
if {[llength $rows]} {
    puts $file [join $rows \n]
}
close $file
set worst [expr {[llength $rows] ? [lindex [lsort -real [lmap row $rows { lindex [split $row \t] 2 }]] 0] : "none"}]
puts "shift_hold $corner: [llength $rows] endpoints under $bound ps, worst $worst ps; $ports from input ports left to the top"
