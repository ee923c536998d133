# Copy of an abstract LEF with one layer taken out of its obstruction
# Run with tclsh: open_abstract.tcl IN_LEF OUT_LEF LAYER
#
# OpenROAD's global router takes every track of the layer just above a block's
# obstruction when that layer is the highest signal layer. With M6 in the slice's
# obstruction the top, which routes up to M7, got no M7 over any slice. The top reads
# this copy without M6 and obstructs M6 over each slice in its own floorplan.

lassign $argv in_lef out_lef layer
if {$layer eq ""} {
    error "usage: open_abstract.tcl IN_LEF OUT_LEF LAYER"
}

set channel [open $in_lef r]
set text [read $channel]
close $channel

set start [string first "\n  OBS\n" $text]
if {$start < 0} {
    error "open_abstract: no obstruction in $in_lef"
}
set head [string range $text 0 $start]
set obstruction [string range $text [expr {$start + 1}] end]
set pattern [format {\n *LAYER %s ;\n(?: *RECT [^\n]*\n)+} $layer]
set count [regsub -all $pattern $obstruction "\n" obstruction]
if {$count != 1} {
    error "open_abstract: $count obstructions on $layer in $in_lef, expected 1"
}

set channel [open $out_lef w]
puts -nonewline $channel $head$obstruction
close $channel
puts "open_abstract: $out_lef without the $layer obstruction"
