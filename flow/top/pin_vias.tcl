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
# shape is cut off; check_power_grid after the removal shows it. Violations
# on other layers, or between signals, are left to the report.
#
# Reads PATCH_ROUTE_REPORT (the router's report, flow/detail_route.tcl). Writes
# PATCH_DIR/pin_vias.txt.

namespace eval pin_vias {
    variable marker_layers {M3 M4 V2 V3 V4}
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
        if {[lsearch -exact $marker_layers $layer] < 0} {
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

proc pin_vias::remove {report_path out_path} {
    variable reach
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [supply_markers $report_path] total markers
    set removed 0
    set log [open $out_path w]
    puts $log "Power via stacks removed at the router's supply violations on M3 and M4"
    puts $log "router report: $total violations, [llength $markers] between a signal and a supply on M3, M4 or their cuts"
    foreach marker $markers {
        lassign $marker layer x1 y1 x2 y2
        set bx1 [expr {round(($x1 - $reach) * $dbu)}]
        set by1 [expr {round(($y1 - $reach) * $dbu)}]
        set bx2 [expr {round(($x2 + $reach) * $dbu)}]
        set by2 [expr {round(($y2 + $reach) * $dbu)}]
        foreach name {VDD VSS} {
            foreach swire [[$block findNet $name] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box xMax] < $bx1 || [$box xMin] > $bx2 || [$box yMax] < $by1 || [$box yMin] > $by2} {
                        continue
                    }
                    if {[$box isVia]} {
                        set via [$box getTechVia]
                        if {$via eq "NULL"} {
                            set via [[$box getBlockVia] getName]
                            set bottom [[[$box getBlockVia] getBottomLayer] getName]
                        } else {
                            set bottom [[$via getBottomLayer] getName]
                            set via [$via getName]
                        }
                        # VIA23, VIA34 and VIA45: bottom layer M2, M3 or M4
                        if {[lsearch -exact {M2 M3 M4} $bottom] < 0} {
                            continue
                        }
                    } else {
                        set via ""
                        # M3 and M4 pads of a stack only; rails and straps stay
                        if {[lsearch -exact {M3 M4} [[$box getTechLayer] getName]] < 0} {
                            continue
                        }
                        if {[$box getDX] > 0.2 * $dbu || [$box getDY] > 0.2 * $dbu} {
                            continue
                        }
                    }
                    puts $log [format "%s %s %s (%.3f, %.3f) - (%.3f, %.3f)" $name \
                        [expr {$via eq "" ? "pad" : "via"}] \
                        [expr {$via eq "" ? [[$box getTechLayer] getName] : $via}] \
                        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
                    odb::dbSBox_destroy $box
                    incr removed
                }
            }
        }
    }
    puts $log "removed: $removed shapes"
    close $log
    foreach name {VDD VSS} {
        if {![check_power_grid -net $name]} {
            error "pin_vias: $name has unconnected shapes or instances after the removal"
        }
    }
    puts "pin_vias: $removed shapes removed at [llength $markers] of $total router violations"
    return $removed
}
