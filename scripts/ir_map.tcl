# Outline and, on request, static IR drop of one level for its IR map

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
set_thread_count 2

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(IR_OUT)
file mkdir $out_dir

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# Outline: the die, and every macro and hardened block
set outline [open $out_dir/outline.tsv w]
set die [$block getDieArea]
puts $outline [join [list die [$block getName] [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \t]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    puts $outline [join [list block [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
}
close $outline

if {![info exists ::env(IR_SETTINGS)]} {
    exit 0
}

# Settings from ir_map.py: supply, macro and block power, feed points
source $::env(IR_SETTINGS)

# Layer resistance
# The kit gives M8 and M9 no resistance, which stops the solver (PSM-0021), so we
# give them the figures of M7.
foreach layer {M8 M9} {
    if {[$tech findLayer $layer] ne "NULL"} {
        set_layer_rc -layer $layer -resistance 1.25311E-02 -capacitance 1.47030E-01
    }
}

foreach net [$block getNets] {
    switch [$net getSigType] {
        POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $supply_volts }
        GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    }
}

# Instance power
# Standard cells draw what the timer gives at default activity. Macros and hardened
# blocks carry no power in their Liberty, so they get their stated figures.
set stated 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $instance_watts $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $instance_watts $master]
        set stated [expr {$stated + [dict get $instance_watts $master]}]
    }
}
report_power > $out_dir/power.txt
set power_file [open $out_dir/power.txt a]
puts $power_file "total_watts [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] + $stated}]"
close $power_file

# Feed points
# The solver feeds a net over its block pins. Where feed points are given, the pins
# become plain wires and each point becomes a pin, a square as wide as the strap under
# it, as in the sign-off run.
dict for {net_name points} $feed_points {
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $bpin
        }
    }
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
        set bterm [odb::dbBTerm_create $net ${net_name}_feed]
        $bterm setSigType [$net getSigType]
    }
    set bpin [odb::dbBPin_create $bterm]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict lappend straps [[$box getTechLayer] getName] $box
            }
        }
    }
    set placed 0
    foreach point $points {
        lassign $point layer x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        if {![dict exists $straps $layer]} {
            continue
        }
        foreach box [dict get $straps $layer] {
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
                continue
            }
            set half [expr {min([$box getDX], [$box getDY]) / 2}]
            set x0 [expr {min(max($x - $half, [$box xMin]), [$box xMax] - 2 * $half)}]
            set y0 [expr {min(max($y - $half, [$box yMin]), [$box yMax] - 2 * $half)}]
            odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 [expr {$x0 + 2 * $half}] [expr {$y0 + 2 * $half}]
            incr placed
            break
        }
    }
    $bpin setPlacementStatus FIRM
    if {$placed != [llength $points]} {
        error "ir_map: [expr {[llength $points] - $placed}] feed points of $net_name lie on no strap"
    }
}

# Solve each rail
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    analyze_power_grid -net [$net getName] -voltage_file $out_dir/[$net getName].voltage.csv
}
