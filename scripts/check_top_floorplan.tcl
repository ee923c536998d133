# Floorplan targets of falconet_tex on a database from the floorplan stage on
#
# Run as: CHECK_DB=build/falconet_tex/3_place.odb openroad -no_splash -exit scripts/check_top_floorplan.tcl
# Every top channel and spine is at most 12 um wide, the notch holds no pins, cells,
# rows, power or signal wires, the ports sit on their edges, and the slices stand in
# mirrored pairs with their pins toward the spine.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set limit 12.0
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc um {value} {
    expr {double($value) / $::dbu}
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

set die [$block getDieArea]

# Notch: the box that every routing layer is obstructed over
set routing_layers [lmap layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    $layer getName
}]
set layers_by_box {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend layers_by_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
}
set notch {}
dict for {box layers} $layers_by_box {
    if {[llength [lsort -unique $layers]] == [llength $routing_layers]} {
        set notch $box
    }
}
if {![llength $notch]} {
    fail "notch: no box is obstructed on every routing layer"
    set notch [list [$die xMax] [$die yMax] [$die xMax] [$die yMax]]
}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
if {$notch_x1 != [$die xMax] || $notch_y1 != [$die yMax]} {
    fail "notch: obstruction does not reach the northeast corner of the die"
}

set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $notch_x0 && [$box yMin] <= $notch_y0 && [$box xMax] >= $notch_x1 && [$box yMax] >= $notch_y1} {
        set blocked 1
    }
}
if {!$blocked} {
    fail "notch: no placement blockage covers it"
}

# Notch contents
# The notch reaches the corner of the die, so a wire that enters it has a point inside.
proc wire_in_notch {wire} {
    global notch_x0 notch_y0 notch_x1 notch_y1
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {$x > $notch_x0 && $y > $notch_y0 && $x < $notch_x1 && $y < $notch_y1} {
                return 1
            }
        }
    }
    return 0
}

foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$notch]} {
        fail "notch: instance [$inst getName]"
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$notch]} {
        fail "notch: row [$row getName]"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps $box {*}$notch]} {
                fail "notch: pin [$bterm getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[overlaps $box {*}$notch]} {
                    fail "notch: [$net getName] special wire on [[$box getTechLayer] getName]"
                    break
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_in_notch $wire]} {
        fail "notch: signal wire of [$net getName]"
    }
}

# Slices by row
# A row holds the slices whose vertical extents overlap, so a slice that has moved up
# or down stays in its row and the channel beside it shows the move.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "falconet_slice"} continue
    set box [$inst getBBox]
    lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient] $inst]
}
if {[llength $slices] != 8} {
    fail "slices: [llength $slices] placed, 8 expected"
}
set rows {}
set row_top {}
foreach slice [lsort -integer -index 1 $slices] {
    if {[llength $rows] && [lindex $slice 1] < $row_top} {
        lset rows end [concat [lindex $rows end] [list $slice]]
        set row_top [expr {max($row_top, [lindex $slice 3])}]
    } else {
        lappend rows [list $slice]
        set row_top [lindex $slice 3]
    }
}
set rows [lmap row $rows { lsort -integer -index 0 $row }]
if {[llength $rows] != 2} {
    fail "slices: [llength $rows] rows, 2 expected"
}

# Channels
# Every gap between a slice and the next slice or the die edge, keeping the widest of
# each channel. The die edge lies outside the core edge, so this also bounds the gap
# to the core. East of the row beside the notch is the hub, which is no channel.
set widths {}
proc channel {name slice width} {
    global widths
    if {![dict exists $widths $name] || [lindex [dict get $widths $name] 0] < $width} {
        dict set widths $name [list $width [[lindex $slice 5] getName]]
    }
}

proc overlap_x {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]}
}

for {set index 0} {$index < [llength $rows]} {incr index} {
    set row [lindex $rows $index]
    set below [lindex $rows [expr {$index - 1}]]
    set above [lindex $rows [expr {$index + 1}]]
    foreach slice $row {
        lassign $slice x0 y0 x1 y1
        if {$index == 0} {
            channel "south channel" $slice [expr {$y0 - [$die yMin]}]
        } else {
            set floor [lmap other $below { if {![overlap_x $slice $other]} continue; lindex $other 3 }]
            if {[llength $floor]} {
                channel "middle channel" $slice [expr {$y0 - [tcl::mathfunc::max {*}$floor]}]
            }
        }
        if {$index == [llength $rows] - 1} {
            channel "north strip" $slice [expr {[$die yMax] - $y1}]
        } elseif {![llength [lmap other $above { if {![overlap_x $slice $other]} continue; set other }]]} {
            if {$x1 > $notch_x0} {
                channel "middle channel under the notch" $slice [expr {$notch_y0 - $y1}]
            } else {
                set hub_floor [tcl::mathfunc::min {*}[lmap other $above { lindex $other 1 }]]
                channel "middle channel under the hub" $slice [expr {$hub_floor - $y1}]
            }
        }
    }
    channel "west strip" [lindex $row 0] [expr {[lindex $row 0 0] - [$die xMin]}]
    if {[lindex $row end 1] < $notch_y0} {
        channel "east strip" [lindex $row end] [expr {[$die xMax] - [lindex $row end 2]}]
    }
}

# Spines and pairs: a gap between two slices of a row is a spine, with an R0 slice
# west of it and an MY slice east of it, each with its pins on the spine side.
set paired {}
foreach row $rows {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set gap [expr {[lindex $east 0] - [lindex $west 2]}]
        if {$gap < 0} {
            fail "slices: [[lindex $west 5] getName] and [[lindex $east 5] getName] overlap"
        }
        if {$gap <= 0} continue
        channel "spine between [[lindex $west 5] getName] and [[lindex $east 5] getName]" $east $gap
        if {[lindex $west 4] ne "R0" || [lindex $east 4] ne "MY"} {
            fail "pairs: [[lindex $west 5] getName] is [lindex $west 4] and [[lindex $east 5] getName] is [lindex $east 4], R0 and MY expected"
        }
        foreach slice [list $west $east] edge [list [lindex $west 2] [lindex $east 0]] {
            set inst [lindex $slice 5]
            lappend paired [$inst getName]
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                set box [$iterm getBBox]
                if {[$box xMin] > $edge || [$box xMax] < $edge} {
                    fail "pairs: pin [$inst getName]/[[$iterm getMTerm] getName] is not on the spine side"
                    break
                }
            }
        }
    }
}
foreach slice $slices {
    set name [[lindex $slice 5] getName]
    if {[llength [lsearch -all -exact $paired $name]] != 1} {
        fail "pairs: $name is not in exactly one pair"
    }
}

dict for {name entry} $widths {
    lassign $entry width widest
    set status ok
    if {[um $width] > $limit + 1e-6} {
        fail "width: $name is [format %.3f [um $width]] um at $widest"
        set status over
    }
    puts [format "%-44s %8.3f um  %-4s at %s" $name [um $width] $status $widest]
}

# Ports on their edges
# Requests and results on an inner edge of the notch, L2 on the south edge, ring and
# test ports on the west edge
proc on_edge {box edge} {
    global die notch_x0 notch_y0
    switch $edge {
        notch {
            expr {([$box xMax] == $notch_x0 && [$box yMin] >= $notch_y0)
                  || ([$box yMax] == $notch_y0 && [$box xMin] >= $notch_x0)}
        }
        south { expr {[$box yMin] == [$die yMin]} }
        west { expr {[$box xMin] == [$die xMin]} }
    }
}

set sides {req_* notch res_* notch l2_* south ring_* west scan_* west test_mode west}
set counts {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach {pattern edge} $sides {
        if {![string match $pattern $name]} continue
        dict incr counts $pattern
        set bpins [$bterm getBPins]
        if {![llength $bpins]} {
            fail "pins: $name is not placed"
            break
        }
        foreach box [[lindex $bpins 0] getBoxes] {
            if {![on_edge $box $edge]} {
                fail "pins: $name is not on the $edge edge"
            }
        }
        break
    }
}
foreach {pattern edge} $sides {
    if {![dict exists $counts $pattern]} {
        fail "pins: no port matches $pattern"
    } else {
        puts [format "%-44s %8d pins  on the %s edge" $pattern [dict get $counts $pattern] $edge]
    }
}

if {$failures} {
    puts "check_top_floorplan: FAIL ($failures)"
    exit 1
}
puts "check_top_floorplan: PASS"
