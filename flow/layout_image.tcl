# Placement picture: cells coloured by the unit they belong to, macros grey
proc write_layout_image {image} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set scale [expr {900.0 / [$die dy]}]
    set width [expr {int([$die dx] * $scale) + 260}]
    set height [expr {int([$die dy] * $scale) + 20}]
    set palette {#e6194b #3cb44b #4363d8 #f58231 #911eb4 #42d4f4 #f032e6 #bfef45
                 #469990 #9a6324 #800000 #808000 #000075 #fabed4 #ffe119 #aaffc3}

    set svg [file rootname $image].svg
    set channel [open $svg w]
    puts $channel "<svg xmlns='http://www.w3.org/2000/svg' width='$width' height='$height'>"
    puts $channel "<rect width='$width' height='$height' fill='white'/>"
    puts $channel [format "<rect x='10' y='10' width='%.1f' height='%.1f' fill='#f4f4f4' stroke='black'/>" \
        [expr {[$die dx] * $scale}] [expr {[$die dy] * $scale}]]

    set colours {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set x [expr {10 + ([$box xMin] - [$die xMin]) * $scale}]
        set y [expr {10 + ([$die yMax] - [$box yMax]) * $scale}]
        set w [expr {max(0.5, ([$box xMax] - [$box xMin]) * $scale)}]
        set h [expr {max(0.5, ([$box yMax] - [$box yMin]) * $scale)}]
        if {[[$inst getMaster] isBlock]} {
            set fill #909090
        } elseif {[string match TAPCELL* [[$inst getMaster] getName]]} {
            continue
        } else {
            set unit [lindex [split [$inst getName] /] 0]
            if {[llength [split [$inst getName] /]] == 1} {
                set unit top
            }
            if {![dict exists $colours $unit]} {
                dict set colours $unit [lindex $palette [expr {[dict size $colours] % [llength $palette]}]]
            }
            set fill [dict get $colours $unit]
        }
        puts $channel [format "<rect x='%.1f' y='%.1f' width='%.1f' height='%.1f' fill='%s'/>" $x $y $w $h $fill]
    }

    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        puts $channel [format "<rect x='%.1f' y='%.1f' width='%.1f' height='%.1f' fill='none' stroke='black' stroke-dasharray='2,2'/>" \
            [expr {10 + ([$box xMin] - [$die xMin]) * $scale}] [expr {10 + ([$die yMax] - [$box yMax]) * $scale}] \
            [expr {([$box xMax] - [$box xMin]) * $scale}] [expr {([$box yMax] - [$box yMin]) * $scale}]]
    }

    set legend_x [expr {[$die dx] * $scale + 30}]
    set legend_y 30
    foreach unit [lsort [dict keys $colours]] {
        puts $channel "<rect x='$legend_x' y='[expr {$legend_y - 10}]' width='12' height='12' fill='[dict get $colours $unit]'/>"
        puts $channel "<text x='[expr {$legend_x + 18}]' y='$legend_y' font-family='DejaVu Sans' font-size='13'>$unit</text>"
        incr legend_y 20
    }
    puts $channel "</svg>"
    close $channel
    exec convert -font DejaVu-Sans $svg $image
}
