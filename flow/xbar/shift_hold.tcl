# xbar shift-mode hold at one corner
#
# Times a routed stage in the shift mode at one corner, alone in its session as the sign-off
# does, and writes every endpoint whose hold slack is under the bound as a table: endpoint,
# startpoint and slack in ps. The routed repair stage pads these endpoints with delay cells.
# With several corners or both modes in one session, the shift SDC's port budgets take one
# reference register for all corners, which read port hold up to 45 ps away from a session of
# one corner on this layout, so each corner has a session of its own.

source flow/xbar/setup.tcl
set ::clock_tree_built 1
set corner [flow_env FLOW_CORNER SS]
set database [flow_env FLOW_DATABASE $block_dir/5_2_route.odb]
set bound [flow_env SHIFT_HOLD_BOUND 30]
set table [flow_env SHIFT_HOLD_TABLE $report_dir/shift_hold_$corner.tsv]

set ::block_sdc constraints/xbar_shift.sdc
xbar_open $database [list $corner]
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
    lappend rows [join [list $end $start $slack] \t]
}
if {$seen != [llength $rows]} {
    error "shift_hold: $seen path lines, [llength $rows] read"
}
set file [open $table w]
puts $file "# shift-mode hold at $corner under $bound ps, from $database; written by flow/xbar/shift_hold.tcl"
puts $file [join [list endpoint startpoint slack_ps] \t]
if {[llength $rows]} {
    puts $file [join $rows \n]
}
close $file
set worst [expr {[llength $rows] ? [lindex [lsort -real [lmap row $rows { lindex [split $row \t] 2 }]] 0] : "none"}]
puts "shift_hold $corner: [llength $rows] endpoints under $bound ps, worst $worst ps"

# The partitions' shift-clock pins against their window, in the same session: one line an
# ordered pair of a copy's pins, with the spread, the window and the margin left (ps)
source flow/lib/clock.tcl
source flow/lib/shift_window.tcl
source constraints/vault_pair_shift_window.tcl
set window_table [flow_env SHIFT_WINDOW_TABLE [string map {shift_hold shift_window} $table]]
if {$window_table eq $table} {
    error "shift_hold: the window table would overwrite $table"
}
set rows [shift_window_spreads $corner [dict get $shift_window $corner]]
set file [open $window_table w]
puts $file "# shift-clock window at the partitions' pins at $corner, from $database; written by flow/xbar/shift_hold.tcl"
puts $file [join [list copy launch capture spread_ps window_ps margin_ps] \t]
foreach row $rows {
    lassign $row copy launch capture spread allowed
    puts $file [join [list $copy $launch $capture [format %.1f $spread] [format %.1f $allowed] \
        [format %.1f [expr {$allowed - $spread}]]] \t]
}
close $file
set least [lindex [lsort -real -index 0 [lmap row $rows { list [expr {[lindex $row 4] - [lindex $row 3]}] {*}$row }]] 0]
puts [format "shift_window %s: least margin %.1f ps, %s %s to %s" $corner {*}[lrange $least 0 3]]
