# Netlist copy with one scan connection cut

lassign $argv netlist chain_list output
set position [expr {[llength $argv] > 3 ? [lindex $argv 3] : -1}]

# Pick a flop of the chain, the middle one unless told
set list_file [open $chain_list]
set flops [split [string trim [read $list_file]] "\n"]
close $list_file
if {$position < 0} {
    set position [expr {[llength $flops] / 2}]
}
set flop [lindex $flops $position]
if {$flop eq "" || [string match */* $flop]} {
    error "scan_cut: no flop at position $position of $chain_list"
}

# Leave its scan input open
set input [open $netlist]
set text [read $input]
close $input
set start [string first "\\$flop " $text]
if {$start < 0} {
    set start [string first " $flop " $text]
}
if {$start < 0} {
    error "scan_cut: $flop is not in $netlist"
}
set end [string first ";" $text $start]
set instance [string range $text $start $end]
if {![regsub {\.SI\([^)]*\)} $instance {.SI()} cut]} {
    error "scan_cut: $flop has no scan input"
}
set output_file [open $output w]
puts -nonewline $output_file [string replace $text $start $end $cut]
close $output_file
puts "scan_cut: opened the scan input of $flop, flop [expr {$position + 1}] of [llength $flops] in [file tail $chain_list]"
