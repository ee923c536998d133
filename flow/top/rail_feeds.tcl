# Rail feeds at the ends of rows (the top's patch)
#
# pdngen drops a strap onto a rail only where the two cross. The rows of a spine stop
# about a micron short of the slices on both sides (433.188 to 443.016 um in spine 1),
# while the spine's outer straps stand in that margin (VSS at 432.24 and 443.04 um, VDD
# at 432.43 and 443.23 um), so each rail of a spine is fed by the one strap of its net
# in the middle of the spine and hangs free for 4.5 to 5.3 um on either side. Under the
# power-virus workload the fill router's cells at spine 1's east edge read the design's
# largest static drop there. This step extends each M2 rail from its end to the nearest
# strap of its net within reach beyond it, and drops that strap onto it through the
# same stack of VIA23, M3 pad, VIA34 and VIA45 that pdngen builds elsewhere on the
# strap.
#
# Every new shape is checked by the router's checker in a session of its own, since
# the checker keeps the design it first read: a feed or an M3 join of
# flow/top/pin_vias.tcl with any violation on a supply that touches it is taken out
# again, and the check repeats until none is left. Writes PATCH_DIR/rail_feeds.txt.

namespace eval rail_feeds {
    # How far beyond a rail's end a strap may stand, um
    variable reach 1.2
    variable touch 0.002
    # Checker tiles, um
    variable tile 20.0
}

# The stack that pdngen built on one of the net's straps (its longest), as offsets from
# the strap's left edge and the rail's centre: {via VIA dx dy} for each via and
# {pad LAYER x1 y1 x2 y2 TYPE} for the M3 pad
proc rail_feeds::template {net straps} {
    set strap [lindex $straps 0]
    foreach candidate $straps {
        if {[lindex $candidate 3] - [lindex $candidate 1] > [lindex $strap 3] - [lindex $strap 1]} {
            set strap $candidate
        }
    }
    lassign $strap sx1 sy1 sx2 sy2
    set rails [dict create]
    set pieces [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] < $sx1 || [$box xMin] > $sx2 || [$box yMax] < $sy1 || [$box yMin] > $sy2} {
                continue
            }
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box isVia]} {
                set via [pin_vias::via_of $box]
                set bottom [[$via getBottomLayer] getName]
                if {[lsearch -exact {M2 M3 M4} $bottom] < 0} {
                    continue
                }
                lassign [$box getViaXY] vx vy
                dict set pieces $cy $bottom [list via $via [expr {$vx - $sx1}] [expr {$vy - $cy}]]
            } elseif {[[$box getTechLayer] getName] eq "M3"} {
                dict set pieces $cy pad [list pad [$box getTechLayer] [expr {[$box xMin] - $sx1}] \
                    [expr {[$box yMin] - $cy}] [expr {[$box xMax] - $sx1}] [expr {[$box yMax] - $cy}] \
                    [$box getWireShapeType]]
            }
        }
    }
    # Each piece of a stack is centred on its rail.
    foreach cy [lsort -integer [dict keys $pieces]] {
        if {[dict size [dict get $pieces $cy]] == 4} {
            return [dict values [dict get $pieces $cy]]
        }
    }
    error "rail_feeds: no whole stack found on the strap of [$net getName] at [expr {$sx1 / 1000.0}] um"
}

# Shapes of a new feed: the rail's extension and the stack, created in the given special
# wire. Returns the boxes made.
proc rail_feeds::build {swire m2 rail_box side strap template} {
    lassign $strap sx1 sy1 sx2 sy2
    set cy [expr {([$rail_box yMin] + [$rail_box yMax]) / 2}]
    set boxes {}
    # The extension reaches from the strap's far edge into the rail by the strap's width.
    set width [expr {$sx2 - $sx1}]
    if {$side eq "left"} {
        set x1 $sx1
        set x2 [expr {[$rail_box xMin] + $width}]
    } else {
        set x1 [expr {[$rail_box xMax] - $width}]
        set x2 $sx2
    }
    lappend boxes [odb::dbSBox_create $swire $m2 $x1 [$rail_box yMin] $x2 [$rail_box yMax] STRIPE]
    foreach piece $template {
        if {[lindex $piece 0] eq "via"} {
            lassign $piece - via dx dy
            lappend boxes [odb::dbSBox_create $swire $via [expr {$sx1 + $dx}] [expr {$cy + $dy}] STRIPE]
        } else {
            lassign $piece - layer px1 py1 px2 py2 type
            lappend boxes [odb::dbSBox_create $swire $layer [expr {$sx1 + $px1}] [expr {$cy + $py1}] \
                [expr {$sx1 + $px2}] [expr {$cy + $py2}] $type]
        }
    }
    return $boxes
}

# Feeds for every rail end with a strap of its net standing beyond it within reach.
# Returns a list of {label net boxes}.
proc rail_feeds::add {block log} {
    variable reach
    set dbu [$block getDbUnitsPerMicron]
    set tech [[ord::get_db] getTech]
    set m2 [$tech findLayer M2]
    set limit [expr {round($reach * $dbu)}]
    set margin [expr {round(0.03 * $dbu)}]
    set feeds {}
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set straps {}
        set rails {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer eq "M5" && [$box getDY] > [$box getDX]} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                } elseif {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                    lappend rails $box
                }
            }
        }
        set straps [lsort -integer -index 0 $straps]
        set template [template $net $straps]
        set swire [odb::dbSWire_create $net ROUTED]
        set count 0
        foreach rail $rails {
            set cy [expr {([$rail yMin] + [$rail yMax]) / 2}]
            set left ""
            set right ""
            foreach strap $straps {
                lassign $strap sx1 sy1 sx2 sy2
                if {$sy1 > $cy - $margin || $sy2 < $cy + $margin} {
                    continue
                }
                if {$sx2 < [$rail xMin] && $sx1 >= [$rail xMin] - $limit} {
                    set left $strap
                }
                if {$right eq "" && $sx1 > [$rail xMax] && $sx2 <= [$rail xMax] + $limit} {
                    set right $strap
                }
            }
            foreach side {left right} {
                set strap [set $side]
                if {$strap eq ""} {
                    continue
                }
                set label [format "%s %s end of the rail at %.3f um, strap at %.3f um" $name $side \
                    [expr {$cy / double($dbu)}] [expr {[lindex $strap 0] / double($dbu)}]]
                lappend feeds [list $label $name [build $swire $m2 $rail $side $strap $template]]
                incr count
            }
        }
        puts $log "$name: [llength $rails] rails, [llength $straps] straps on M5, $count feeds built"
    }
    return $feeds
}

# The router's checker on tiles around the new shapes, in a fresh session. Returns the
# violations that name a supply, as {x1 y1 x2 y2} in dbu.
proc rail_feeds::check {block groups work_dir round} {
    variable tile
    set dbu [$block getDbUnitsPerMicron]
    set size [expr {round($tile * $dbu)}]
    set pad [expr {round(0.5 * $dbu)}]
    set tiles [dict create]
    foreach group $groups {
        foreach box [lindex $group 2] {
            set key [list [expr {[$box xMin] / $size}] [expr {[$box yMin] / $size}]]
            set bounds [list [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] \
                [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]]
            if {[dict exists $tiles $key]} {
                lassign [dict get $tiles $key] x1 y1 x2 y2
                set bounds [list [expr {min($x1, [lindex $bounds 0])}] [expr {min($y1, [lindex $bounds 1])}] \
                    [expr {max($x2, [lindex $bounds 2])}] [expr {max($y2, [lindex $bounds 3])}]]
            }
            dict set tiles $key $bounds
        }
    }
    set odb_path $work_dir/rail_feeds_check.odb
    set report_path $work_dir/rail_feeds_check$round.rpt
    set script_path $work_dir/rail_feeds_check.tcl
    file delete $report_path
    write_db $odb_path
    set channel [open $script_path w]
    puts $channel "set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]"
    puts $channel "read_db $odb_path"
    puts $channel "set report \[open $report_path w\]"
    foreach bounds [dict values $tiles] {
        puts $channel "drt::check_drc -box {$bounds} -output_file $report_path.tile"
        puts $channel "set tile \[open $report_path.tile\]; puts -nonewline \$report \[read \$tile\]; close \$tile"
    }
    puts $channel "close \$report"
    puts $channel "puts \"rail_feeds check: [dict size $tiles] tiles\""
    close $channel
    exec openroad -no_splash -exit $script_path >@ stdout 2>@ stderr
    if {![file readable $report_path]} {
        error "rail_feeds: the checker wrote no report"
    }
    set violations {}
    foreach item [lindex [pin_vias::supply_items $report_path] 1] {
        lassign $item layer x1 y1 x2 y2
        lappend violations [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    }
    file delete $odb_path
    return $violations
}

# Groups {label net boxes} that a violation touches
proc rail_feeds::touched {groups violations dbu} {
    variable touch
    set reach [expr {round($touch * $dbu)}]
    set hit {}
    foreach group $groups {
        set found 0
        foreach box [lindex $group 2] {
            foreach violation $violations {
                lassign $violation x1 y1 x2 y2
                if {[$box xMax] >= $x1 - $reach && [$box xMin] <= $x2 + $reach
                    && [$box yMax] >= $y1 - $reach && [$box yMin] <= $y2 + $reach} {
                    set found 1
                    break
                }
            }
            if {$found} {
                break
            }
        }
        if {$found} {
            lappend hit $group
        }
    }
    return $hit
}

# specs: the joins of flow/top/pin_vias.tcl (pin_vias::joins). A group is {label net
# boxes spec offset_index}; a join that the checker drops is built again at its next
# place across the pads, in the next check.
proc rail_feeds::run {specs out_path work_dir} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set log [open $out_path w]
    puts $log "Rail feeds at row ends, and the M3 joins of the rails that lost a stack, checked by the router's checker"
    set groups [add $block $log]
    foreach spec $specs {
        lassign $spec name sx1 sx2 rail_y target_y
        set label [format "%s M3 join of the rail at %.3f um to the stack at %.3f um, strap at %.3f um" \
            $name [expr {$rail_y / double($dbu)}] [expr {$target_y / double($dbu)}] [expr {$sx1 / double($dbu)}]]
        lappend groups [list $label $name [pin_vias::build_join $block $spec 0] $spec 0]
    }
    set built [llength $groups]
    set dropped 0
    for {set round 1} {1} {incr round} {
        if {![llength $groups]} {
            break
        }
        set violations [check $block $groups $work_dir $round]
        set hit [touched $groups $violations $dbu]
        puts $log "check $round: [llength $violations] violations on a supply in the tiles, [llength $hit] of [llength $groups] new groups touched"
        if {![llength $hit]} {
            break
        }
        if {$round == 6} {
            error "rail_feeds: violations at new supply shapes after $round checks"
        }
        set kept {}
        foreach group $groups {
            if {[lsearch -exact $hit $group] >= 0} {
                foreach box [lindex $group 2] {
                    odb::dbSBox_destroy $box
                }
                lassign $group label name - spec index
                if {$spec ne "" && $index + 1 < [llength $pin_vias::join_offsets]} {
                    incr index
                    puts $log "  moved across the pads: $label"
                    lappend kept [list $label $name [pin_vias::build_join $block $spec $index] $spec $index]
                    continue
                }
                puts $log "  dropped: $label"
                incr dropped
            } else {
                lappend kept $group
            }
        }
        set groups $kept
    }
    puts $log "built: $built; dropped at a violation: $dropped; kept: [llength $groups]"
    foreach group $groups {
        puts $log "  kept: [lindex $group 0]"
    }
    close $log
    foreach name {VDD VSS} {
        if {![check_power_grid -net $name]} {
            error "rail_feeds: $name has unconnected shapes or instances after the feeds"
        }
    }
    puts "rail_feeds: $built built, $dropped dropped at a violation, [llength $groups] kept"
}
