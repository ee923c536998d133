# Top outline, slots and bumps, in um, from the slice outline
#
# The caller sets slice_width and slice_height from the slice abstract.

proc row_floor {value} {
    expr {floor($value / 0.27 + 1e-6) * 0.27}
}

proc track_floor {value} {
    expr {floor($value / 0.048 + 1e-6) * 0.048}
}

# Channels and strips
# Gaps across are whole sites (0.054 um), and every gap stays under 12 um. Each slice
# row stands on the top's M4 track grid (0.048 um), because the slice's pins sit on its
# own M4 tracks. On the row grid instead, half a track off, the router found no access
# point for one pin of every slice (cfg_addr[0]).
set spine_width 11.988
set west_strip 7.992
set south_channel 11.904
set gap_limit 12.0

# Die
set die_width [expr {$west_strip + 6 * $slice_width + 3 * $spine_width}]
set bottom_row_y $south_channel
set top_row_y [track_floor [expr {$bottom_row_y + $slice_height + $gap_limit - 0.01}]]
set die_height [row_floor [expr {$top_row_y + $slice_height + $gap_limit}]]

# Columns west to east: R0 west of a spine and MY east of it
proc column_x {column} {
    expr {$::west_strip + $column * $::slice_width + (($column + 1) / 2) * $::spine_width}
}

# Slots by slice number: column, row y, orientation
set slice_slots [list \
    [list 0 $bottom_row_y R0] [list 1 $bottom_row_y MY] \
    [list 2 $bottom_row_y R0] [list 3 $bottom_row_y MY] \
    [list 4 $bottom_row_y R0] [list 5 $bottom_row_y MY] \
    [list 0 $top_row_y R0] [list 1 $top_row_y MY]]

# The cluster's L1 cache takes the northeast corner above the middle channel. The hub
# fills the slot between the top row and the notch, and takes the width of spine 1
# too, so that spine 1's buses rise straight into it. With the notch above spine 1,
# they turned west in the middle channel beside spine 2's buses and the results,
# about 650 wires across a channel that holds some 420.
set notch_x [column_x 3]
set notch_y $top_row_y

# Spines between the slices of a pair, south to north and west to east
set spine_boxes {}
foreach {column y} [list 0 $bottom_row_y 2 $bottom_row_y 4 $bottom_row_y 0 $top_row_y] {
    set x0 [expr {[column_x $column] + $slice_width}]
    lappend spine_boxes [list $x0 $y [expr {$x0 + $spine_width}] [expr {$y + $slice_height}]]
}

# Bumps
# Each rail has its own 50 um array, and the VSS array sits half a pitch off the VDD
# array in both directions. No pad may reach into the notch.
set bump_pitch 50.0
# bump_pad is the pad's extent, which keeps the arrays off the die edge and the notch.
set bump_pad 16.0

# M9 straps under a pad, by centre offset from the bump
set bump_straps {-6.4 -3.2 0.0 3.2 6.4}
set bump_strap_width 2.0

# Bump centres as {net x y}, the arrays centred on the die
proc bump_sites {} {
    set half [expr {$::bump_pitch / 2}]
    set columns [expr {int(($::die_width - $::bump_pad) / $half)}]
    set rows [expr {int(($::die_height - $::bump_pad) / $half)}]
    set x0 [expr {($::die_width - $columns * $half) / 2}]
    set y0 [expr {($::die_height - $rows * $half) / 2}]
    set sites {}
    for {set i 0} {$i <= $columns} {incr i} {
        for {set j [expr {$i % 2}]} {$j <= $rows} {incr j 2} {
            set x [format %.3f [expr {$x0 + $i * $half}]]
            set y [format %.3f [expr {$y0 + $j * $half}]]
            if {$x + $::bump_pad / 2 > $::notch_x && $y + $::bump_pad / 2 > $::notch_y} {
                continue
            }
            lappend sites [list [expr {$i % 2 ? "VSS" : "VDD"}] $x $y]
        }
    }
    return $sites
}
