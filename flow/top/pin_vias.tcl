# Power via stacks taken out where the routed signal wires meet them (the top's patch)
#
# The top's M5 straps drop onto every M1/M2 rail of their net through a stack of VIA23,
# an M3 pad, VIA34, an M4 pad and VIA45, one stack every 0.54 um along each strap.
# Along the west edge the first straps run 0.24 and 0.43 um in from the die's edge, so
# each ring and scan port on M4 meets a column of M3 and M4 pads as it leaves its pin,
# and the router, stopped after its iteration 12 (flow/top/detail_route.tcl), leaves
# shorts, spacing and end-of-line violations between those wires and the pads. This
# step reads the router's violation report, and for each violation between a signal and
# a supply on M3, M4 or their cuts it deletes the power or ground via stack whose pieces
# the violation's box touches, and no other. The rail keeps its stacks on the other
# straps (one every 5.4 um), so no shape is cut off; check_power_grid shows it.
#
# Along the south edge some L2 ports sit on M5 right under a strap, which starts
# 0.52 um in from the edge with a stack on the first rail, so the port's wire ends
# too close to the strap's end; in the middle channel one result wire passes a strap's
# end corner. For each violation between a signal and a supply on M5, the strap whose
# end the violation's box touches is cut back until that end lies 0.08 um from the
# box (the spacing of a wide M5 wire is 0.072 um), with every via of the strap that
# reaches into the cut. Where that takes away the VIA45 of a rail's stack, the stack's
# M3 pad is joined on M3 to the pad of the next stack along the strap, 0.54 um on,
# which is on the same net's next rail: the rail keeps its feed at that strap.
# Violations on other layers, or between signals, are left to the report.
#
# Reads PATCH_ROUTE_REPORT (the router's report, flow/detail_route.tcl). Writes
# PATCH_DIR/pin_vias.txt. The new M3 joins are checked with the rail feeds of
# flow/top/rail_feeds.tcl, in a checker session of their own.

namespace eval pin_vias {
    variable marker_layers {M3 M4 V2 V3 V4}
    variable strap_layers {M5}
    # A violation's box touches the shapes it lies between.
    variable touch 0.002
    # Distance kept between a cut strap's end and the violation's box
    variable strap_clearance 0.08
    # Rails that lost their stack on a strap: {net strap_x1 strap_x2 rail_y rebuild},
    # in dbu; rebuild is 1 where the stack's VIA23 and M3 pad went too
    variable orphans {}
    # An M3 join is the kit's least M3 width (0.018 um), at one of three places across
    # the pads (centre, east, west), tried in turn where the checker finds a violation.
    # The places stand 0.036 um apart, so that two joins of one net that run side by
    # side over the same rails, at neighbouring places, leave 0.018 um between them, M3's
    # least spacing; the east and west places reach the pads' edges (0.09 um wide).
    variable join_width 0.018
    variable join_offsets {0 0.036 -0.036}
}

# Violation markers with a supply among their sources: {layer x1 y1 x2 y2} in um
proc pin_vias::supply_markers {path} {
    variable marker_layers
    variable strap_layers
    if {![file readable $path]} {
        error "pin_vias: router report $path not readable"
    }
    set items [supply_items $path]
    set markers {}
    foreach item [lindex $items 1] {
        lassign $item layer
        if {[lsearch -exact [concat $marker_layers $strap_layers] $layer] >= 0} {
            lappend markers $item
        }
    }
    return [list [lindex $items 0] $markers]
}

# A violation report of the router or its checker: {count items}, each item
# {layer x1 y1 x2 y2} in um, for the violations with a supply among their sources.
# A report that cannot be parsed in full is an error.
proc pin_vias::supply_items {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set items {}
    set count 0
    foreach {all sources x1 y1 x2 y2 layer} [regexp -all -inline \
            {violation type: [^\n]*\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\w+)} \
            $text] {
        incr count
        if {[regexp {net:(VDD|VSS)( |$)} $sources]} {
            lappend items [list $layer $x1 $y1 $x2 $y2]
        }
    }
    set listed [regexp -all {violation type:} $text]
    if {$listed != $count} {
        error "pin_vias: $listed violations in $path, $count parsed"
    }
    return [list $count $items]
}

# A marker's box grown by touch, in dbu: {x1 y1 x2 y2}
proc pin_vias::marker_box {marker dbu} {
    variable touch
    lassign $marker layer x1 y1 x2 y2
    return [list [expr {round(($x1 - $touch) * $dbu)}] [expr {round(($y1 - $touch) * $dbu)}] \
        [expr {round(($x2 + $touch) * $dbu)}] [expr {round(($y2 + $touch) * $dbu)}]]
}

proc pin_vias::via_of {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return $via
}

# A power shape's name if it is a piece of a rail-to-strap stack (VIA23, VIA34, VIA45
# or a small M3 or M4 pad), or "" otherwise
proc pin_vias::stack_piece {box dbu} {
    if {[$box isVia]} {
        set via [via_of $box]
        if {[lsearch -exact {M2 M3 M4} [[$via getBottomLayer] getName]] < 0} {
            return ""
        }
        return [$via getName]
    }
    if {[lsearch -exact {M3 M4} [[$box getTechLayer] getName]] < 0} {
        return ""
    }
    if {[$box getDX] > 0.2 * $dbu || [$box getDY] > 0.2 * $dbu} {
        return ""
    }
    return [[$box getTechLayer] getName]
}

proc pin_vias::describe {name box dbu} {
    return [format "%s (%.3f, %.3f) - (%.3f, %.3f)" $name \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# The stacks whose pieces a marker touches are removed whole: every stack piece of the
# same net whose centre lies within 0.07 um across and 0.03 um along of a touched
# piece's centre.
proc pin_vias::remove_stacks {block marker log} {
    variable orphans
    set dbu [$block getDbUnitsPerMicron]
    lassign [marker_box $marker $dbu] bx1 by1 bx2 by2
    set removed 0
    foreach name {VDD VSS} {
        set centres {}
        set swires [[$block findNet $name] getSWires]
        foreach swire $swires {
            foreach box [$swire getWires] {
                if {[$box xMax] < $bx1 || [$box xMin] > $bx2 || [$box yMax] < $by1 || [$box yMin] > $by2} {
                    continue
                }
                if {[stack_piece $box $dbu] eq ""} {
                    continue
                }
                lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        foreach centre $centres {
            lassign $centre cx cy
            set had_top 0
            foreach swire $swires {
                foreach box [$swire getWires] {
                    set px [expr {([$box xMin] + [$box xMax]) / 2}]
                    set py [expr {([$box yMin] + [$box yMax]) / 2}]
                    if {abs($px - $cx) > 0.07 * $dbu || abs($py - $cy) > 0.03 * $dbu} {
                        continue
                    }
                    set piece [stack_piece $box $dbu]
                    if {$piece eq ""} {
                        continue
                    }
                    if {[string match VIA45* $piece]} {
                        set had_top 1
                    }
                    puts $log "  removed $name [describe $piece $box $dbu]"
                    odb::dbSBox_destroy $box
                    incr removed
                }
            }
            # The rail under a removed stack is joined to a whole stack on the same strap.
            if {$had_top} {
                set strap [strap_at $block $name $cx $cy]
                if {$strap ne ""} {
                    lappend orphans [list $name {*}$strap $cy 1]
                }
            }
        }
    }
    return $removed
}

# The M5 strap of a net that covers a point (dbu), as {x1 x2}, or ""
proc pin_vias::strap_at {block name x y} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]
                && [$box xMin] <= $x && [$box xMax] >= $x && [$box yMin] <= $y && [$box yMax] >= $y} {
                return [list [$box xMin] [$box xMax]]
            }
        }
    }
    return ""
}

# A vertical M5 strap whose end the marker touches: the strap is cut back to leave
# strap_clearance between its end and the marker, with the vias that reach into the
# cut. A rail that loses its VIA45 gets an M3 join to the next stack's pad.
proc pin_vias::trim_strap {block marker log} {
    variable touch
    variable strap_clearance
    variable orphans
    set dbu [$block getDbUnitsPerMicron]
    lassign $marker layer x1 y1 x2 y2
    lassign [marker_box $marker $dbu] mx1 my1 mx2 my2
    set tolerance [expr {round($touch * $dbu)}]
    set clearance [expr {round($strap_clearance * $dbu)}]
    set trimmed 0
    set removed 0
    # The straps are listed first, since cutting one destroys shapes of its special wire.
    set straps {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer
                    || [$box getDY] <= [$box getDX]
                    || [$box xMax] < $mx1 || [$box xMin] > $mx2
                    || [$box yMax] < $my1 || [$box yMin] > $my2} {
                    continue
                }
                lappend straps [list $name $swire $box]
            }
        }
    }
    foreach strap $straps {
        lassign $strap name swire box
        set sx1 [$box xMin]
        set sx2 [$box xMax]
        set sy1 [$box yMin]
        set sy2 [$box yMax]
        # The marker lies beyond one end of the strap.
        if {round($y2 * $dbu) <= $sy1 + $tolerance} {
            set bottom 1
            set limit [expr {round($y2 * $dbu) + $clearance}]
        } elseif {round($y1 * $dbu) >= $sy2 - $tolerance} {
            set bottom 0
            set limit [expr {round($y1 * $dbu) - $clearance}]
        } else {
            puts $log "  strap $name [describe $layer $box $dbu] touched along its side: left"
            continue
        }
        puts $log "  strap $name [describe $layer $box $dbu]"
        # Vias on the strap that reach past the limit go.
        set kept_y1 $sy2
        set kept_y2 $sy1
        foreach other [$swire getWires] {
            if {![$other isVia] || [$other xMax] < $sx1 || [$other xMin] > $sx2
                || [$other yMin] < $sy1 || [$other yMax] > $sy2} {
                continue
            }
            set via [via_of $other]
            set bottom_layer [[$via getBottomLayer] getName]
            if {$bottom_layer ne $layer && [[$via getTopLayer] getName] ne $layer} {
                continue
            }
            if {$bottom ? [$other yMin] < $limit : [$other yMax] > $limit} {
                puts $log "  removed $name [describe [$via getName] $other $dbu]"
                if {$bottom_layer eq "M4"} {
                    # The rail under this VIA45 is joined to a whole stack on the strap.
                    lappend orphans [list $name $sx1 $sx2 [expr {([$other yMin] + [$other yMax]) / 2}] 0]
                }
                odb::dbSBox_destroy $other
                incr removed
                continue
            }
            set kept_y1 [expr {min($kept_y1, [$other yMin])}]
            set kept_y2 [expr {max($kept_y2, [$other yMax])}]
        }
        if {$kept_y1 >= $kept_y2} {
            error "pin_vias: no via left on the strap at [describe $layer $box $dbu]"
        }
        set shape [$box getWireShapeType]
        set tech_layer [$box getTechLayer]
        odb::dbSBox_destroy $box
        if {$bottom} {
            odb::dbSBox_create $swire $tech_layer $sx1 $kept_y1 $sx2 $sy2 $shape
        } else {
            odb::dbSBox_create $swire $tech_layer $sx1 $sy1 $sx2 $kept_y2 $shape
        }
        puts $log [format "  strap cut back to %.3f - %.3f um" \
            [expr {($bottom ? $kept_y1 : $sy1) / double($dbu)}] \
            [expr {($bottom ? $sy2 : $kept_y2) / double($dbu)}]]
        incr trimmed
    }
    return [list $trimmed $removed]
}

# The join of one orphaned rail: the nearest rail of its net along the same strap,
# within three rail pitches, that still has its whole stack. Returns {spec} for
# build_join, or "" when there is none. spec: {net strap_x1 strap_x2 rail_y target_y
# rebuild} in dbu.
proc pin_vias::join_target {block orphan} {
    lassign $orphan name sx1 sx2 rail_y rebuild
    set dbu [$block getDbUnitsPerMicron]
    set pitch [expr {round(0.54 * $dbu)}]
    set tops {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box xMin] >= $sx1 && [$box xMax] <= $sx2
                && [string match VIA45* [[via_of $box] getName]]} {
                lappend tops [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    foreach step {1 -1 2 -2 3 -3} {
        set y [expr {$rail_y + $step * $pitch}]
        foreach top $tops {
            if {abs($top - $y) <= 2} {
                return [list $name $sx1 $sx2 $rail_y $y $rebuild]
            }
        }
    }
    return ""
}

# Shapes of a join at one of join_offsets: where the rail's stack went whole, its VIA23
# and M3 pad, copied from the target's stack, and the M3 join between the two pads.
# Returns the boxes made.
proc pin_vias::build_join {block spec index} {
    variable join_width
    variable join_offsets
    lassign $spec name sx1 sx2 rail_y target_y rebuild
    set dbu [$block getDbUnitsPerMicron]
    set m3 [[[ord::get_db] getTech] findLayer M3]
    set boxes {}
    set pad ""
    set swire ""
    set copies {}
    foreach candidate [[$block findNet $name] getSWires] {
        foreach box [$candidate getWires] {
            if {[$box xMin] < $sx1 || [$box xMax] > $sx2
                || abs(([$box yMin] + [$box yMax]) / 2 - $target_y) > 2} {
                continue
            }
            if {[$box isVia]} {
                if {[[[via_of $box] getBottomLayer] getName] eq "M2"} {
                    lappend copies $box
                }
            } elseif {[[$box getTechLayer] getName] eq "M3"} {
                set pad $box
                set swire $candidate
                lappend copies $box
            }
        }
    }
    if {$pad eq ""} {
        error "pin_vias: no M3 pad on the $name strap at [expr {$sx1 / double($dbu)}] um"
    }
    set shift [expr {$rail_y - $target_y}]
    if {$rebuild} {
        foreach box $copies {
            if {[$box isVia]} {
                lassign [$box getViaXY] vx vy
                lappend boxes [odb::dbSBox_create $swire [via_of $box] $vx [expr {$vy + $shift}] STRIPE]
            } else {
                lappend boxes [odb::dbSBox_create $swire $m3 [$box xMin] [expr {[$box yMin] + $shift}] \
                    [$box xMax] [expr {[$box yMax] + $shift}] [$box getWireShapeType]]
            }
        }
    }
    set centre [expr {([$pad xMin] + [$pad xMax]) / 2 + round([lindex $join_offsets $index] * $dbu)}]
    set half [expr {round($join_width * $dbu / 2)}]
    set low [expr {min([$pad yMin], [$pad yMin] + $shift)}]
    set high [expr {max([$pad yMax], [$pad yMax] + $shift)}]
    lappend boxes [odb::dbSBox_create $swire $m3 [expr {$centre - $half}] $low [expr {$centre + $half}] $high STRIPE]
    return $boxes
}

# Join specs for every orphaned rail that has a whole stack within reach on its strap
proc pin_vias::joins {block log} {
    variable orphans
    set dbu [$block getDbUnitsPerMicron]
    set specs {}
    foreach orphan [lsort -unique $orphans] {
        set spec [join_target $block $orphan]
        lassign $orphan name sx1 sx2 rail_y
        if {$spec eq ""} {
            puts $log [format "  %s rail at %.3f um on the strap at %.3f um: no whole stack within three rails" \
                $name [expr {$rail_y / double($dbu)}] [expr {$sx1 / double($dbu)}]]
            continue
        }
        lappend specs $spec
    }
    return $specs
}

proc pin_vias::remove {report_path out_path} {
    variable strap_layers
    variable orphans
    set orphans {}
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [supply_markers $report_path] total markers
    set removed 0
    set trimmed 0
    set log [open $out_path w]
    puts $log "Power via stacks removed and straps cut back at the router's supply violations"
    puts $log "router report: $total violations, [llength $markers] between a signal and a supply on M3 to M5 or their cuts"
    foreach marker $markers {
        puts $log "marker $marker"
        lassign $marker layer x1 y1 x2 y2
        if {[lsearch -exact $strap_layers $layer] >= 0} {
            lassign [trim_strap $block $marker $log] straps pieces
            incr trimmed $straps
            incr removed $pieces
            continue
        }
        incr removed [remove_stacks $block $marker $log]
    }
    set specs [joins $block $log]
    puts $log "removed: $removed stack shapes; straps cut back: $trimmed; rails without a stack on a strap: [llength [lsort -unique $orphans]], to be joined: [llength $specs]"
    close $log
    foreach name {VDD VSS} {
        if {![check_power_grid -net $name]} {
            error "pin_vias: $name has unconnected shapes or instances after the removal"
        }
    }
    puts "pin_vias: $removed stack shapes removed and $trimmed straps cut back at [llength $markers] of $total router violations; [llength $specs] rails to be joined"
    return $specs
}
