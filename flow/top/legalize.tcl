# Legalization at the top
#
# Repair and the clock tree builder put some buffers on the slices, up to 70 um from
# the nearest row. The legalizer searches a window around each cell, and with a
# window that large a run took ten minutes where a legal placement took ten seconds.
# Such a cell is therefore first moved just off the slice edge nearest to it.
# The die's west strip is taken only by a cell just over its edge, because a cell
# moved there from further in is joined to the spines by wires straight across the
# slices of column 0, where the top has no horizontal layer. Such a cell goes to a
# channel instead. The caller sets block.

set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "falconet_slice"} {
        set box [$inst getBBox]
        lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set west_edge [tcl::mathfunc::min {*}[lmap slice $slice_boxes {lindex $slice 0}]]

proc move_off_slices {} {
    global block slice_boxes west_edge
    set gap 1000
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            continue
        }
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        set width [expr {[$box xMax] - $x}]
        set height [expr {[$box yMax] - $y}]
        foreach slice $slice_boxes {
            lassign $slice x0 y0 x1 y1
            if {$x + $width <= $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1} {
                continue
            }
            set choices [list \
                [list [expr {$x - ($x0 - $gap - $width)}] [expr {$x0 - $gap - $width}] $y] \
                [list [expr {$x1 + $gap - $x}] [expr {$x1 + $gap}] $y] \
                [list [expr {$y - ($y0 - $gap - $height)}] $x [expr {$y0 - $gap - $height}]] \
                [list [expr {$y1 + $gap - $y}] $x [expr {$y1 + $gap}]]]
            set choices [lmap choice $choices {
                expr {[lindex $choice 1] < $west_edge && [lindex $choice 0] > 4 * $gap ? [continue] : $choice}
            }]
            lassign [lindex [lsort -integer -index 0 $choices] 0] distance new_x new_y
            $inst setLocation $new_x $new_y
            incr moved
            break
        }
    }
    puts "legalize: $moved cells moved off the slices"
}

proc legalize {args} {
    move_off_slices
    detailed_placement -max_displacement {150 150} {*}$args
}
