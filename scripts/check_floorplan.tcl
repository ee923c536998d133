# Floorplan and scan targets of a placed or routed falconet_slice, run as:
#   CHECK_DB=build/falconet_slice/3_place.odb openroad -exit scripts/check_floorplan.tcl

set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set ::env(FLOW_IN) $::env(CHECK_DB)
set ::env(FLOW_DESIGN) falconet_slice
set ::env(FLOW_SDC) $repo_dir/constraints/falconet_slice.sdc
source $repo_dir/flow/common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    puts "check_floorplan: FAIL $message"
    incr ::failures
}

proc pass {message} {
    puts "check_floorplan: ok   $message"
}

set_thread_count 2

# Utilization
# The specification asks for 54% of the core, counting cells, taps and macros, for the
# placed slice (scan flops in, before the tree), from which the outline was sized.
# Fill and decap cells (class CORE SPACER) only take up what is left, so they are not
# counted. It names no tolerance, and we hold the slice to 1 point either way. On a
# later database (CHECK_UTILIZATION=report) the figure is reported, not judged, since
# the tree and hold repair add cells after placement.
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
set utilization_mode [expr {[info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : "judge"}]
if {$utilization_mode eq "report"} {
    puts [format "check_floorplan: utilization %.2f%% (reported, not judged)" $utilization]
} elseif {$utilization_mode ne "judge"} {
    fail "CHECK_UTILIZATION is $utilization_mode, not judge or report"
} elseif {abs($utilization - 54.0) > 1.0} {
    fail [format "utilization %.2f%%, target 54 +- 1%%" $utilization]
} else {
    pass [format "utilization %.2f%%" $utilization]
}

# Pins on one long edge
set die [$block getDieArea]
if {[$die dy] <= [$die dx]} {
    fail "the east edge is not the long one ([$die dx] x [$die dy] dbu)"
}
set off_edge {}
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMax] != [$die xMax]} {
                lappend off_edge [$bterm getName]
            }
            if {[[$box getTechLayer] getRoutingLevel] > 6} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
if {[llength $off_edge]} {
    fail "[llength $off_edge] pins off the east edge, e.g. [lindex $off_edge 0]"
} else {
    pass "every signal pin on the east edge"
}

# Routing layers
# Signals stay on M1 to M6, and so do the pins and the grid.
set max_layer [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$max_layer ne "M6"} {
    fail "the flow routes signals up to $max_layer"
} else {
    pass "signal routing up to M6"
}
if {[llength $high_pins]} {
    fail "pins above M6, e.g. [lindex $high_pins 0]"
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [$wire getTechLayer]
            if {[$layer getRoutingLevel] > 6} {
                fail "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}

# Macros
# The compressed-block macros stand along the west edge and the latent banks in two
# columns by mip parity, every macro with its pins toward the logic between them.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 12} {
    fail "[llength $macros] macros, expected 12"
}

proc bank_index {inst} {
    if {[regexp {bank(\d+)} [$inst getName] -> index]} {
        return $index
    }
    return -1
}

# Pins face east for the 256x64 macros on the west edge, east for banks 0 to 3 and
# west for banks 4 to 7, so that both bank columns face the MAC array between them.
set block_store_x {}
set bank_x {}
foreach inst $macros {
    set box [$inst getBBox]
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set pin_box [$iterm getBBox]
            lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        }
    }
    set pins_east [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x] > ([$box xMin] + [$box xMax]) / 2}]
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend block_store_x [$box xMin]
        set want_east 1
    } else {
        set parity [expr {[bank_index $inst] / 4}]
        dict lappend bank_x $parity [$box xMin]
        set want_east [expr {$parity == 0}]
    }
    if {$pins_east != $want_east} {
        fail "[$inst getName] ([$inst getOrient]) has its pins away from the logic"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "[$inst getName] is not fixed"
    }
}
if {[llength [lsort -unique $block_store_x]] != 1 || [lindex $block_store_x 0] - [$core xMin] > 2 * $dbu} {
    fail "the 256x64 macros are not one column on the west edge"
}
foreach parity {0 1} {
    if {![dict exists $bank_x $parity] || [llength [lsort -unique [dict get $bank_x $parity]]] != 1} {
        fail "latent banks of mip parity $parity are not one column"
    }
}
if {[dict exists $bank_x 0] && [dict exists $bank_x 1]
    && [lindex [dict get $bank_x 0] 0] >= [lindex [dict get $bank_x 1] 0]} {
    fail "banks 0 to 3 are not west of banks 4 to 7"
}
pass "[llength $macros] macros checked for place and orientation"

# Keep-outs
# Every channel between two macros of a column is a placement blockage, and no cell
# has its centre in a blockage or on a macro. Centres are used so that the check also
# holds after global placement, before legalization.
set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages [$blockage getBBox]
}
set channels 0
foreach upper $macros {
    foreach lower $macros {
        set a [$upper getBBox]
        set b [$lower getBBox]
        if {[$a xMin] != [$b xMin] || [$a yMin] <= [$b yMax]} {
            continue
        }
        if {[$a yMin] - [$b yMax] > 10 * $dbu} {
            continue
        }
        incr channels
        set covered 0
        foreach box $blockages {
            if {[$box xMin] <= [$b xMin] && [$box xMax] >= [$b xMax]
                && [$box yMin] <= [$b yMax] && [$box yMax] >= [$a yMin]} {
                set covered 1
            }
        }
        if {!$covered} {
            fail "the channel above [$lower getName] has no blockage"
        }
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach keep_out [concat $blockages [lmap macro $macros {$macro getBBox}]] {
        if {$x > [$keep_out xMin] && $x < [$keep_out xMax]
            && $y > [$keep_out yMin] && $y < [$keep_out yMax]} {
            incr intruders
        }
    }
}
if {$channels != 9} {
    fail "$channels macro channels, expected 9"
}
if {$intruders} {
    fail "$intruders cells in keep-outs"
} else {
    pass "$channels channels blocked, no cell in a keep-out"
}

# Scan
# Every flop is an SDFH, and every one lies on exactly one of the four chains that
# run from scan_in to scan_out through SI and QN, across buffers and inverters.
set flops {}
set plain {}
foreach register [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {![string match SDFH* $master]} {
        lappend plain "$name ($master)"
    } else {
        lappend flops $name
    }
}
if {[llength $plain]} {
    fail "[llength $plain] flops are no scan flops, e.g. [lindex $plain 0]"
}

proc next_stages {net} {
    set found {}
    set visited {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop [$inst getName]]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set on_chain {}
set chains 0
for {set chain 0} {$chain < 4} {incr chain} {
    set in_port "scan_in\[$chain\]"
    set out_port "scan_out\[$chain\]"
    set bterm [$block findBTerm $in_port]
    if {$bterm eq "NULL"} {
        fail "no port $in_port"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set ended 0
    while {!$ended} {
        set next {}
        foreach stage [next_stages $net] {
            lassign $stage kind name
            if {$kind eq "flop"} {
                lappend next $name
            } elseif {$name eq $out_port} {
                set ended 1
            }
        }
        if {$ended || [llength $next] != 1} {
            break
        }
        set name [lindex $next 0]
        if {[dict exists $on_chain $name]} {
            fail "$name is on two chains"
            break
        }
        dict set on_chain $name $chain
        incr length
        set net [[[$block findInst $name] findITerm QN] getNet]
    }
    if {!$ended} {
        fail "chain $chain stops after $length flops without reaching $out_port"
    } else {
        pass "chain $chain: $length flops from $in_port to $out_port"
        incr chains
    }
}
set missing [expr {[llength $flops] - [dict size $on_chain]}]
if {$chains != 4} {
    fail "$chains complete chains, expected 4"
}
if {$missing} {
    fail "$missing scan flops on no chain"
} elseif {[llength $plain] == 0} {
    pass "all [llength $flops] flops are scan flops on a chain"
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: PASS"
