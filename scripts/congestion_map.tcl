# Picture of a global route's overflow, or of a detailed route's violations, over the
# top's outline
#
#   CHECK_DB=build/falconet_tex/5_global.odb REPORT=build/falconet_tex/reports/grt_congestion.rpt \
#     IMAGE=out.png openroad -no_splash -exit scripts/congestion_map.tcl
#
# Draws the die, the slices (light blue) and the notch (dark blue) from the database,
# and each congested gcell edge of the global router's report as a square: red where the
# edge has capacity, orange where its capacity is 0 (a gcell that an obstruction covers
# beside a pin). A square grows with the edge's overflow, from 4 um wide at 1 to 9 um
# at 6 and more. REPORT may be the detailed router's violation report instead
# (-output_drc, as scripts/route_probe.tcl writes it): each violation is then a magenta
# square 3 um wide, and the counts by type and layer are printed. Writes a PPM and
# converts it with ImageMagick's convert. Fails when the report has no entry or an
# entry that it cannot parse.

foreach name {CHECK_DB REPORT IMAGE} {
    if {![info exists ::env($name)]} {
        error "congestion_map: set $name"
    }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set scale 2.0
set die [$block getDieArea]
set width [expr {int(ceil([$die xMax] / double($dbu) * $scale))}]
set height [expr {int(ceil([$die yMax] / double($dbu) * $scale))}]

# Pixels, one string of three bytes each, rows from the top
set background [binary format c3 {20 20 20}]
set pixels [lrepeat $height [string repeat $background $width]]

proc fill_box {x0 y0 x1 y1 colour} {
    global pixels scale width height
    set px0 [expr {max(0, int($x0 * $scale))}]
    set px1 [expr {min($width - 1, int($x1 * $scale))}]
    set py0 [expr {max(0, int($y0 * $scale))}]
    set py1 [expr {min($height - 1, int($y1 * $scale))}]
    if {$px1 < $px0 || $py1 < $py0} {
        return
    }
    set run [string repeat $colour [expr {$px1 - $px0 + 1}]]
    for {set py $py0} {$py <= $py1} {incr py} {
        set row [expr {$height - 1 - $py}]
        lset pixels $row [string replace [lindex $pixels $row] [expr {3 * $px0}] \
            [expr {3 * $px1 + 2}] $run]
    }
}

# Die, slices and the notch (the block's placement blockages)
fill_box 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] \
    [binary format c3 {45 45 45}]
set slices 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    fill_box [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
        [binary format c3 {150 160 250}]
    incr slices
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    fill_box [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
        [binary format c3 {10 10 90}]
}

# Congestion entries
set channel [open $::env(REPORT)]
set text [read $channel]
close $channel
set entries 0
set violations 0
set overflow_with 0
set overflow_without 0
set kinds [dict create]
set lines [split $text \n]
for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {![regexp {^violation type: *(.*)$} $line -> kind]} {
        continue
    }
    # Global route: srcs, comment, bbox. Detailed route: srcs, bbox with its layer.
    set comment ""
    set bbox ""
    for {set j [expr {$i + 1}]} {$j <= $i + 3 && $j < [llength $lines]} {incr j} {
        set next [lindex $lines $j]
        if {[string match "violation type:*" $next]} {
            break
        }
        if {[string match "*comment:*" $next]} {
            set comment $next
        } elseif {[string match "*bbox =*" $next]} {
            set bbox $next
        }
    }
    set number {(-?[\d.]+)}
    if {![regexp "bbox = \\( *$number, *$number *\\) - \\( *$number, *$number *\\)(?: on Layer (\\S+))?" \
            $bbox -> x0 y0 x1 y1 layer]} {
        error "congestion_map: entry at line [expr {$i + 1}] of $::env(REPORT) has no bbox that it understands"
    }
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    if {$comment eq ""} {
        set half 1.5
        set colour [binary format c3 {255 0 255}]
        dict incr kinds "[string trim $kind] on $layer"
        incr violations
    } elseif {[regexp {capacity:(\d+) usage:(\d+) overflow:(\d+)} $comment -> capacity usage overflow]} {
        set half [expr {1.5 + 0.5 * min($overflow, 6)}]
        if {$capacity > 0} {
            set colour [binary format c3 {255 40 40}]
            incr overflow_with $overflow
        } else {
            set colour [binary format c3 {255 170 0}]
            incr overflow_without $overflow
        }
    } else {
        error "congestion_map: entry at line [expr {$i + 1}] of $::env(REPORT) has a comment that it does not understand"
    }
    fill_box [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}] $colour
    incr entries
}
if {$entries == 0} {
    error "congestion_map: no congestion entry in $::env(REPORT)"
}
if {$slices == 0} {
    error "congestion_map: no block instance in $::env(CHECK_DB)"
}

set ppm [file rootname $::env(IMAGE)].ppm
set channel [open $ppm wb]
puts -nonewline $channel "P6\n$width $height\n255\n"
foreach row $pixels {
    puts -nonewline $channel $row
}
close $channel
exec convert $ppm $::env(IMAGE)
file delete $ppm
puts "congestion_map: $entries entries, overflow $overflow_with on edges with capacity and\
    $overflow_without on edges of capacity 0, $violations routing violations, written to $::env(IMAGE)"
dict for {kind count} $kinds {
    puts [format "congestion_map: %6d %s" $count $kind]
}
