# falconet_slice placement
source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/scan.tcl

set report_dir [env_or FLOW_REPORTS [file dirname $::env(FLOW_OUT)]/reports]
file mkdir $report_dir
set block [ord::get_db_block]

# Repair settings
# The fanout limit makes repair build trees for the scan enable, which reaches every
# flop, instead of one long chain of slew buffers.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}]
set_max_fanout 24 [current_design]

# Scan flops
swap_scan_flops scan_en
global_connect

# Tie cells
# Synthesis leaves one tie cell per module, so each load gets its own tie here.
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# Global placement
# The buffers that synthesis put in are taken out first, since timing-driven placement
# buffers the nets again from their placed lengths.
remove_buffers
global_placement -timing_driven -density 0.60

# Scan chains
set chain_ports {}
for {set chain 0} {$chain < 4} {incr chain} {
    lappend chain_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
stitch_scan_chains $chain_ports clk $report_dir/scan_chains.txt

# Setup checks
# Unconstrained endpoints, unclocked registers, ports without delays and loops stop
# the flow here, as do an illegal macro and a break in the grid.
utl::teeStringBegin
check_setup -verbose
set setup_messages [string trim [utl::teeStringEnd]]
if {$setup_messages ne ""} {
    error "place: check_setup found problems"
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "place: macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "place: macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "place: macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# Cells sit off the rows until detailed placement, so only the grid is checked here.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db [file rootname $::env(FLOW_OUT)]_global.odb

# Repair
# Ports are buffered only now, because the chains have just moved scan_out off its tie.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
estimate_parasitics -placement
repair_design

# Setup repair
# No Vt swap here, which keeps the SLVT share where synthesis left it.
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -skip_last_gasp

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Reports at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report_dir/place_wns.txt
report_tns -digits 1 >> $report_dir/place_wns.txt
report_worst_slack -min -digits 1 >> $report_dir/place_wns.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $report_dir/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.txt

set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set channel [open $report_dir/place_area.txt w]
puts $channel [format "core %.1f um2, cells and taps %.1f um2, macros %.1f um2" \
    [expr {$core_area / $um2}] [expr {$cell_area / $um2}] [expr {$macro_area / $um2}]]
puts $channel [format "utilization %.2f%% (cells, taps and macros over the core)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $channel [format "cells and taps %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $channel
puts [exec cat $report_dir/place_wns.txt $report_dir/place_area.txt]

write_db $::env(FLOW_OUT)

# Layout picture
source $flow_dir/layout_image.tcl
write_layout_image $report_dir/place.png
