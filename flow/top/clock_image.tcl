# Picture of the top's clock tree: each clock buffer joined to its loads
#
# Drawn from the clock-tree database (CHECK_DB) to IMAGE (.png, through ImageMagick's
# vector format). Slices
# are grey; wires of the trunk and the slice-pair drivers black, padding orange, the
# spines' fishbones blue, the builder's trees of the hub and the south channel green.
# Lines from a leaf buffer to its registers are left out.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {1500.0 / [$die dx]}]
set width [expr {int([$die dx] * $scale) + 20}]
set height [expr {int([$die dy] * $scale) + 20}]

proc point {x y} {
    global die scale
    list [expr {10 + ($x - [$die xMin]) * $scale}] [expr {10 + ([$die yMax] - $y) * $scale}]
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc colour_of {name} {
    foreach {pattern colour} {
        clkpad_* #f58231
        clktrunk_* #000000 clkslice_pair* #000000 clkhub_root #000000 clksouth_root #000000
        clkspine* #4363d8
        clkbuf_* #3cb44b delaybuf_* #3cb44b
    } {
        if {[string match $pattern $name]} {
            return $colour
        }
    }
    return ""
}

set mvg [file rootname $::env(IMAGE)].mvg
set channel [open $mvg w]
puts $channel "viewbox 0 0 $width $height"
puts $channel "fill white\nrectangle 0,0 $width,$height"
lassign [point [$die xMin] [$die yMax]] x0 y0
lassign [point [$die xMax] [$die yMin]] x1 y1
puts $channel [format "fill '#f8f8f8'\nstroke black\nrectangle %.1f,%.1f %.1f,%.1f" $x0 $y0 $x1 $y1]
puts $channel "stroke none\nfill '#d0d0d0'"

set lines 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        lassign [point [$box xMin] [$box yMax]] x0 y0
        lassign [point [$box xMax] [$box yMin]] x1 y1
        puts $channel [format "rectangle %.1f,%.1f %.1f,%.1f" $x0 $y0 $x1 $y1]
    }
}
puts $channel "fill none\nstroke-width 1.5"
foreach inst [$block getInsts] {
    set colour [colour_of [$inst getName]]
    if {$colour eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} {
        continue
    }
    lassign [point {*}[centre [$inst getBBox]]] x1 y1
    foreach load [[$out getNet] getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set target [$load getInst]
        set target_master [$target getMaster]
        if {![$target_master isBlock] && ![string match BUF* [$target_master getName]] &&
                ![string match ICG* [$target_master getName]]} {
            continue
        }
        lassign [point {*}[centre [$load getBBox]]] x2 y2
        puts $channel [format "stroke '%s'\nline %.1f,%.1f %.1f,%.1f" $colour $x1 $y1 $x2 $y2]
        incr lines
    }
}
close $channel
if {$lines == 0} {
    error "clock_image: no clock buffer drives a buffer, gate or slice"
}
exec convert mvg:$mvg $::env(IMAGE)
file delete $mvg
puts "clock_image: $lines connections drawn to $::env(IMAGE)"
