# Partition outline for early top floorplans
#
# Writes a LEF of vault_pair with the planned 64 x 136 um outline, the partition's ports on their planned
# edges and M6 supply rails, for use until the partition's own abstract is built.
# Usage: tclsh flow/xbar/partition_stub.tcl OUT.lef

set out [lindex $argv 0]
set width 64.0
set height 136.08
set blocked {M1 M2 M3 M4 M5 M6}

# List the north pins
set north {cclk crst_n rclk rrst_n test_mode scan_en}
foreach name {scan_in scan_out} { for {set bit 0} {$bit < 4} {incr bit} { lappend north "$name\[$bit\]" } }
for {set bit 0} {$bit < 1024} {incr bit} { lappend north "spine_data\[$bit\]" }
foreach name {spine_head spine_tail spine_full spine_error} {
    for {set bit 0} {$bit < 4} {incr bit} { lappend north "$name\[$bit\]" }
}
for {set bit 0} {$bit < 8} {incr bit} { lappend north "spine_dest\[$bit\]" }
foreach name {queue_free queue_ready} { for {set bit 0} {$bit < 2} {incr bit} { lappend north "$name\[$bit\]" } }
lappend north ring_in_valid
for {set bit 0} {$bit < 42} {incr bit} { lappend north "ring_in_data\[$bit\]" }
lappend north ring_out_valid
for {set bit 0} {$bit < 42} {incr bit} { lappend north "ring_out_data\[$bit\]" }

# List the south pins, port 0 west of port 1
set south {vclk vrst_n}
foreach port {0 1} {
    lappend south vault${port}_valid vault${port}_credit vault${port}_ready
    for {set bit 0} {$bit < 128} {incr bit} { lappend south "vault${port}_flit\[$bit\]" }
}

set outputs {scan_out queue_free queue_ready ring_out_valid ring_out_data vault0_valid vault0_ready vault0_flit
    vault1_valid vault1_ready vault1_flit}

proc direction {name} {
    regsub {\[.*} $name {} base
    expr {$base in $::outputs ? "OUTPUT" : "INPUT"}
}

# Place a pin on a vertical layer at one edge
proc pin {channel name layer x edge} {
    set half [expr {$layer eq "M3" ? 0.009 : 0.012}]
    if {$edge eq "north"} {
        set y0 [expr {$::height - 0.144}]
        set y1 $::height
    } else {
        set y0 0.0
        set y1 0.144
    }
    puts $channel "  PIN $name"
    puts $channel "    DIRECTION [direction $name] ;"
    puts $channel "    USE [expr {[string match *clk $name] ? "CLOCK" : "SIGNAL"}] ;"
    puts $channel "    PORT"
    puts $channel "      LAYER $layer ;"
    puts $channel [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {$x - $half}] $y0 [expr {$x + $half}] $y1]
    puts $channel "    END"
    puts $channel "  END $name"
}

set channel [open $out w]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $channel "MACRO vault_pair\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN vault_pair 0 0 ;"
puts $channel [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]

# Alternate the north pins between M3 and M5 tracks
set m3 0.909
set m5 1.020
set index 0
foreach name $north {
    if {$index % 2 == 0} {
        pin $channel $name M3 $m3 north
        set m3 [expr {$m3 + 0.108}]
    } else {
        pin $channel $name M5 $m5 north
        set m5 [expr {$m5 + 0.096}]
    }
    incr index
}

# Spread the south pins on M5
set x 3.084
foreach name $south {
    pin $channel $name M5 $x south
    set x [expr {$x + 0.192}]
}

# Add M6 supply rails across the width
foreach {net use offset} {VDD POWER 1.0 VSS GROUND 3.7} {
    puts $channel "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    for {set y [expr {$offset + 2.0}]} {$y < $height - 4.0} {set y [expr {$y + 5.4}]} {
        puts $channel [format "        RECT 0.500 %.3f %.3f %.3f ;" $y [expr {$width - 0.5}] [expr {$y + 0.288}]]
    }
    puts $channel "    END\n  END $net"
}

# Block every layer that the partition routes on, short of the pin layers' edge bands
puts $channel "  OBS"
foreach layer $blocked {
    set margin [expr {$layer in {M3 M5} ? 0.3 : 0.0}]
    puts $channel "    LAYER $layer ;"
    puts $channel [format "      RECT 0 %.3f %.3f %.3f ;" $margin $width [expr {$height - $margin}]]
}
puts $channel "  END\nEND vault_pair\n\nEND LIBRARY"
close $channel
puts "partition outline: [llength $north] north pins, [llength $south] south pins, $out"
