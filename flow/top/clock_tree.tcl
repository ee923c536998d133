# falconet_tex clock tree, sourced by flow/cts.tcl in place of its own
#
# The top's registers are clocked with the slices' internal registers: each slice's
# clock pin is driven early by the slice's insertion delay from its Liberty view. The
# builder alone, given the slice pins, put them and the hub's 162 clock gates on one
# early tree, which cost the gates' enables 350 ps, and spread the slice pins over
# 320 ps. The tree is therefore built by flow/top/clock_trunk.tcl: a buffered trunk
# to the slice pairs and spine roots, a fishbone for each spine, the builder's tree
# for the hub and for the south channel's units, and padding buffers of three flavours
# that bring every group to one arrival at SS and at FF. The slices' registers count
# from the mean latency that the slice's views record. Its report is cts_groups.txt.
source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
source [file join [file dirname [info script]] .. clock_balance.tcl]
# Once the tree is built, the constraints are read again after each parasitics estimate,
# here and in flow/cts.tcl after this script (flow/top/sdc_reread.tcl).
source [file join [file dirname [info script]] sdc_reread.tcl]

# Every legalization of this stage moves cells off the slices first (legalize.tcl).
rename detailed_placement detailed_placement_kit
proc detailed_placement {args} {
    move_off_slices
    detailed_placement_kit -max_displacement {150 150} {*}$args
}

# Fences
# The placer's fences (flow/top/place.tcl) hold the hub's and the south channel's units
# through global placement. The legalizer lets no cell of another group into a fence,
# so the hub's clock and hold buffers were pushed 20 to 90 um out of its slot. The
# fences are lifted before the tree, and the cells stay where they are.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

set slice_lib [env_or EXTRA_LIBS_SS {}]
if {$slice_lib eq ""} {
    error "clock_tree: EXTRA_LIBS_SS names no slice view"
}
build_top_clock_tree {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} $slice_lib \
    $report_dir/cts_groups.txt

# Arrivals by unit, before repair
estimate_parasitics -placement
set arrivals [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        set name [get_full_name $pin]
        if {![regexp {^(g_spine\[\d\]|u_\w+)} $name -> unit]} {
            set unit other
        }
        dict lappend arrivals "$clock $unit" [expr {[dict get $corners [string tolower $corner]] * 1e12}]
    }
}
set channel [open $report_dir/cts_arrivals.txt w]
dict for {key times} $arrivals {
    set times [lsort -real $times]
    puts $channel [format "%-32s %5d registers, %7.1f to %7.1f ps, median %7.1f ps" $key [llength $times] \
        [lindex $times 0] [lindex $times end] [lindex $times [expr {[llength $times] / 2}]]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "falconet_slice"} {
        set pin [get_pins [$inst getName]/clk]
        puts $channel [format "%-32s clock pin at %7.1f ps" [$inst getName] \
            [get_property $pin arrival_max_rise]]
    }
}
close $channel
puts [exec cat $report_dir/cts_arrivals.txt]

# Scan chains leaf by leaf, through the buffers on their hops (flow/top/scan_hops.tcl)
source [file join [file dirname [info script]] scan_hops.tcl]
set chain_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && $index >= 32} {
        lappend chain_ports [list "scan_in\[$index\]" "scan_out\[$index\]"]
    }
}
reorder_top_chains_by_leaf [lsort -dictionary $chain_ports] $report_dir/scan_chains_cts.txt

# Repair against the built tree
# Repair puts some buffers over the slices, so the slew repair is legalized before the
# timing repairs read it. flow/cts.tcl repeats the steps after this script and finds
# little left.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -skip_last_gasp
repair_timing -hold -hold_margin 10
detailed_placement
