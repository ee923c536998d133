# Scan flops and chains by odb

# Swap every DFFHQN for the SDFH of the same drive and flavor, with SE on the scan
# enable. odb refuses swapMaster between masters with different pins, so each flop is
# made again under its own name.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
            continue
        }
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped to SDFH"
    return $swapped
}

# Clock port of a register, through clock gates and buffers
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# A flop whose D comes straight from a flop of another clock is the first stage of a
# synchronizer. A chain must not end on one, or the crossing's first stage would drive
# a port.
proc synchronizer_first_stage {inst domain_of} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [[$iterm getInst] getName]
        if {[dict exists $domain_of $driver]
            && [dict get $domain_of $driver] ne [dict get $domain_of [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Stitch chains by location after global placement. The flops of the given clock are
# cut into vertical bands of equal count, one a chain, from west to east. Each chain
# runs south along the west half of its band and back north along the east half, so
# both of its ends are at the north, where the scan pins are. SDFH has only QN, so
# every stage inverts. A chain of odd length gets an inverter before its scan_out,
# which makes every chain repeat its scan_in after as many cycles as it has flops.
proc stitch_scan_chains {chain_ports clock_port report_file} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    set domain_of {}
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set source [clock_source $inst]
        dict set domain_of [$inst getName] $source
        if {$source eq $clock_port} {
            lappend flops [list {*}[center_of $inst] $inst]
        }
    }
    set chain_count [llength $chain_ports]
    if {[llength $flops] < 2 * $chain_count} {
        error "scan: only [llength $flops] flops on $clock_port for $chain_count chains"
    }

    set report [open $report_file w]
    set flops [lsort -integer -index 0 $flops]
    set per_chain [expr {double([llength $flops]) / $chain_count}]
    set chain 0
    foreach ports $chain_ports {
        lassign $ports in_port out_port
        set in_name [string trim [regsub -all {\W+} $in_port _] _]
        set out_name [string trim [regsub -all {\W+} $out_port _] _]
        set first [expr {int(round($chain * $per_chain))}]
        set last [expr {int(round(($chain + 1) * $per_chain)) - 1}]
        set band [lrange $flops $first $last]
        set half [expr {[llength $band] / 2}]

        set order {}
        foreach part [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]] \
                direction {south north} {
            set rows {}
            foreach flop $part {
                lassign $flop x y inst
                set row [expr {$y / $row_height}]
                if {$direction eq "south"} {
                    set row [expr {-$row}]
                }
                set sweep [expr {($row % 2) ? -$x : $x}]
                lappend rows [list $row $sweep $inst]
            }
            foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
                lappend order [lindex $entry 2]
            }
        }

        # Move a synchronizer's first stage away from the end of the chain
        set end [expr {[llength $order] - 1}]
        set position $end
        while {$position > 0 && [synchronizer_first_stage [lindex $order $position] $domain_of]} {
            incr position -1
        }
        if {$position != $end} {
            set keep [lindex $order $position]
            set order [lreplace $order $position $position]
            lappend order $keep
        }

        # Connect SI pins
        set in_bterm [$block findBTerm $in_port]
        set previous [$in_bterm getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block $in_name]
            $in_bterm connect $previous
        }
        foreach inst $order {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set qn [$inst findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block ${out_name}_stage_[$inst getId]]
                $qn connect $previous
            }
        }

        # Drive scan_out from the last stage
        set out_bterm [$block findBTerm $out_port]
        set old_net [$out_bterm getNet]
        set inverted [expr {[llength $order] % 2}]
        if {$inverted} {
            set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] ${out_name}_inverter]
            lassign [center_of [lindex $order end]] x y
            $inverter setLocation $x $y
            $inverter setPlacementStatus PLACED
            [$inverter findITerm A] connect $previous
            set previous [odb::dbNet_create $block ${out_name}_net]
            [$inverter findITerm Y] connect $previous
        }
        $out_bterm connect $previous
        if {$old_net ne "NULL" && $old_net ne $previous} {
            remove_dead_driver $old_net
        }

        puts $report "chain $chain $in_port $out_port length [llength $order] output_inverter $inverted"
        foreach inst $order {
            puts $report "  [$inst getName]"
        }
        puts "scan: chain $chain from $in_port to $out_port, [llength $order] flops"
        incr chain
    }
    close $report
}

# The RTL ties scan_out low. Once the port leaves that net, the tie cell and any
# buffer that synthesis put before the port drive nothing.
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            return
        }
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $inst
        } elseif {[string match BUF* $master]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$input ne "NULL"} {
                remove_dead_driver $input
            }
        }
    }
}
