# falconet_tex clock tree, sourced by flow/cts.tcl in place of its own
#
# The builder puts the slices' clock pins on a tree of their own and delays the
# register tree by the slices' insertion delay from their Liberty views, so the top's
# registers are clocked with the slices' internal registers. Leaf balancing as in the
# slice would stack thousands of delay buffers at leaf drivers in the 12 um spines,
# where detailed placement then finds no site, so hold repair takes the rest.
#
# The slices' clock pins share their tree with the 162 clock gates. Left to itself the
# builder clustered them up to 420 um across, and a slice pin then hung at the end of
# a 240 ps wire, which the register tree had to match with delay buffers. Clusters of
# 50 um bring the slice pins and the registers about 130 ps earlier.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
    -macro_clustering_size 4 -macro_clustering_max_diameter 50 -repair_clock_nets
set_propagated_clock [all_clocks]

# Every legalization of this stage moves cells off the slices first (legalize.tcl).
source [file join [file dirname [info script]] legalize.tcl]
rename detailed_placement detailed_placement_kit
proc detailed_placement {args} {
    move_off_slices
    detailed_placement_kit -max_displacement {150 150} {*}$args
}
detailed_placement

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

# Scan chains leaf by leaf
source $flow_dir/scan_reorder.tcl
set chain_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && $index >= 32} {
        lappend chain_ports [list "scan_in\[$index\]" "scan_out\[$index\]"]
    }
}
reorder_chains_by_leaf [lsort -dictionary $chain_ports] $report_dir/scan_chains_cts.txt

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
