# Power via stacks taken out where the routed signal wires meet them (the top's patch)
#
# The top's M5 straps drop onto every M1/M2 rail through a stack of VIA23, an M3 pad,
# VIA34 and VIA45, one stack every 0.54 um along each strap. Along the west edge the
# first strap runs 0.43 um in from the die's edge, so each ring and scan port on M4
# meets a column of M3 and M4 pads as it leaves its pin, and the router, stopped after
# its iteration 12 (flow/top/detail_route.tcl), leaves shorts, spacing and end-of-line
# violations between those wires and the pads. This step reads the router's violation
# report and deletes each power or ground via stack on M2 to M5 within 0.3 um of a
# violation between a signal and a supply on M3, M4 or their cuts. The strap keeps its
# vias to M6, and each rail its stacks on the other straps (one every 5.4 um), so no
# shape is cut off; check_power_grid after the removal shows it.
#
# Along the south edge some L2 ports sit on M5 right under a strap, which starts
# 0.52 um in from the edge with a stack on the first rail, so the port's wire ends
# too close to the strap's end. For each violation between a signal and a supply on
# M5, the strap whose end lies within 0.3 um of it loses its VIA45 within 0.3 um of
# that end and is cut back to its next via. Violations on other layers, or between
# signals, are left to the report.
#
# Reads PATCH_ROUTE_REPORT (the router's report, flow/detail_route.tcl). Writes
# PATCH_DIR/pin_vias.txt.

namespace eval pin_vias {
    variable marker_layers {M3 M4 V2 V3 V4}
    variable strap_layers {M5}
    variable reach 0.3
}

# Violation markers with a supply among their sources: {layer x1 y1 x2 y2} in um
proc pin_vias::supply_markers {path} {
    variable marker_layers
    if {![file readable $path]} {
        error "pin_vias: router report $path not readable"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set markers {}
    set count 0
    foreach {all sources x1 y1 x2 y2 layer} [regexp -all -inline \
            {violation type: [^\n]*\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\w+)} \
            $text] {
        incr count
        variable strap_layers
        if {[lsearch -exact [concat $marker_layers $strap_layers] $layer] < 0} {
            continue
        }
        if {![regexp {net:(VDD|VSS)( |$)} $sources]} {
            continue
        }
        lappend markers [list $layer $x1 $y1 $x2 $y2]
    }
    set listed [regexp -all {violation type:} $text]
    if {$listed != $count} {
        error "pin_vias: $listed violations in $path, $count parsed"
    }
    return [list $count $markers]
}

# A power shape's name if it is a piece of a rail-to-strap stack (VIA23, VIA34, VIA45
# or a small M3 or M4 pad), or "" otherwise
proc pin_vias::stack_piece {box dbu} {
    if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
            set via [$box getBlockVia]
        }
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

# Stack pieces of the supplies inside a box (dbu), removed and logged
proc pin_vias::remove_stacks {block bx1 by1 bx2 by2 log} {
    set dbu [$block getDbUnitsPerMicron]
    set removed 0
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMax] < $bx1 || [$box xMin] > $bx2 || [$box yMax] < $by1 || [$box yMin] > $by2} {
                    continue
                }
                set piece [stack_piece $box $dbu]
                if {$piece eq ""} {
                    continue
                }
                puts $log "  removed $name [describe $piece $box $dbu]"
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
    return $removed
}

# A vertical M5 strap that a marker touches (within 0.05 um across, 0.3 um along)
# with one of its ends: the stacks within
# 0.6 um of that end go, and the strap is cut back to its next via.
proc pin_vias::trim_strap {block marker log} {
    variable reach
    set dbu [$block getDbUnitsPerMicron]
    lassign $marker layer x1 y1 x2 y2
    set mx1 [expr {round(($x1 - 0.05) * $dbu)}]
    set my1 [expr {round(($y1 - $reach) * $dbu)}]
    set mx2 [expr {round(($x2 + 0.05) * $dbu)}]
    set my2 [expr {round(($y2 + $reach) * $dbu)}]
    set span [expr {round(0.3 * $dbu)}]
    set trimmed 0
    set removed 0
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer
                    || [$box getDY] <= [$box getDX]
                    || [$box xMax] < $mx1 || [$box xMin] > $mx2} {
                    continue
                }
                set bottom [expr {[$box yMin] >= $my1 && [$box yMin] <= $my2}]
                set top [expr {[$box yMax] >= $my1 && [$box yMax] <= $my2}]
                if {!$bottom && !$top} {
                    continue
                }
                set sx1 [$box xMin]
                set sx2 [$box xMax]
                set sy1 [$box yMin]
                set sy2 [$box yMax]
                puts $log "  strap $name [describe $layer $box $dbu]"
                # Only the VIA45 at the end goes; the pads below it stay on their rail.
                foreach other [$swire getWires] {
                    if {![$other isVia] || [$other xMax] < $sx1 || [$other xMin] > $sx2} {
                        continue
                    }
                    if {$bottom ? ([$other yMin] < $sy1 || [$other yMin] > $sy1 + $span)
                        : ([$other yMax] > $sy2 || [$other yMax] < $sy2 - $span)} {
                        continue
                    }
                    set via [$other getTechVia]
                    if {$via eq "NULL"} {
                        set via [$other getBlockVia]
                    }
                    if {[[$via getTopLayer] getName] ne $layer} {
                        continue
                    }
                    puts $log "  removed $name [describe [$via getName] $other $dbu]"
                    odb::dbSBox_destroy $other
                    incr removed
                }
                # The next via on the strap (one with a layer on the strap's) bounds
                # the new end.
                set new_y1 $sy2
                set new_y2 $sy1
                foreach other [$swire getWires] {
                    if {![$other isVia] || [$other xMax] < $sx1 || [$other xMin] > $sx2
                        || [$other yMin] < $sy1 || [$other yMax] > $sy2} {
                        continue
                    }
                    set via [$other getTechVia]
                    if {$via eq "NULL"} {
                        set via [$other getBlockVia]
                    }
                    if {[[$via getBottomLayer] getName] ne $layer && [[$via getTopLayer] getName] ne $layer} {
                        continue
                    }
                    set new_y1 [expr {min($new_y1, [$other yMin])}]
                    set new_y2 [expr {max($new_y2, [$other yMax])}]
                }
                if {$new_y1 >= $new_y2} {
                    error "pin_vias: no via left on the strap at [describe $layer $box $dbu]"
                }
                set shape [$box getWireShapeType]
                set tech_layer [$box getTechLayer]
                odb::dbSBox_destroy $box
                if {$bottom} {
                    odb::dbSBox_create $swire $tech_layer $sx1 $new_y1 $sx2 $sy2 $shape
                } else {
                    odb::dbSBox_create $swire $tech_layer $sx1 $sy1 $sx2 $new_y2 $shape
                }
                puts $log [format "  strap cut back to %.3f - %.3f um" \
                    [expr {($bottom ? $new_y1 : $sy1) / double($dbu)}] \
                    [expr {($bottom ? $sy2 : $new_y2) / double($dbu)}]]
                incr trimmed
            }
        }
    }
    return [list $trimmed $removed]
}

proc pin_vias::remove {report_path out_path} {
    variable reach
    variable strap_layers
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
        incr removed [remove_stacks $block \
            [expr {round(($x1 - $reach) * $dbu)}] [expr {round(($y1 - $reach) * $dbu)}] \
            [expr {round(($x2 + $reach) * $dbu)}] [expr {round(($y2 + $reach) * $dbu)}] $log]
    }
    puts $log "removed: $removed stack shapes; straps cut back: $trimmed"
    close $log
    foreach name {VDD VSS} {
        if {![check_power_grid -net $name]} {
            error "pin_vias: $name has unconnected shapes or instances after the removal"
        }
    }
    puts "pin_vias: $removed stack shapes removed and $trimmed straps cut back at [llength $markers] of $total router violations"
    return $removed
}
