# Clock tree and timing repair after it, with SS and FF loaded
source [file join [file dirname [info script]] common.tcl]

set report_dir [env_or FLOW_REPORTS [file dirname $::env(FLOW_OUT)]/reports]
file mkdir $report_dir
set block [ord::get_db_block]

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}]
set_max_fanout 24 [current_design]

# Tree
# A level with its own clock structure names a script that builds the tree, balances
# it and restitches the chains.
set tree_script [env_or CTS_TREE_SCRIPT {}]
if {$tree_script ne ""} {
    source $tree_script
} else {
    # The tree is estimated on M5 and built of LVT buffers, with BUFx12 at the root to keep
    # the slew at the typical corner under the 60 ps that sign-off allows. The builder
    # gives the SRAM clock pins a tree of their own and balances it with delay buffers.
    set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers \
        -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
        -repair_clock_nets

    # Leaf balancing
    set_propagated_clock [all_clocks]
    source $flow_dir/clock_balance.tcl
    balance_clock_leaves [string tolower $corner] 0.9 15 24 BUFx4_ASAP7_75t_L $report_dir/cts_balance.txt

    # Scan chains leaf by leaf
    source $flow_dir/scan_reorder.tcl
    set chain_ports {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
            lappend chain_ports [list "scan_in\[$index\]" "scan_out\[$index\]"]
        }
    }
    reorder_chains_by_leaf [lsort -dictionary $chain_ports] $report_dir/scan_chains_cts.txt
}

# Constraints against the built tree
# Port budgets count from the mean clock arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/cts_skew.txt
report_clock_latency -digits 1 >> $report_dir/cts_skew.txt
report_worst_slack -max -digits 1 > $report_dir/cts_before_repair.txt
report_worst_slack -min -digits 1 >> $report_dir/cts_before_repair.txt
puts [exec cat $report_dir/cts_skew.txt $report_dir/cts_before_repair.txt]

# Repair
# Hold repair keeps a margin, because the block's hold reads a few ps worse in flat
# timing than alone.
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -skip_last_gasp
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

# Reports at both corners
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report_dir/cts_wns.txt
report_tns -max -digits 1 >> $report_dir/cts_wns.txt
report_worst_slack -min -digits 1 >> $report_dir/cts_wns.txt
report_tns -min -digits 1 >> $report_dir/cts_wns.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $report_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $report_dir/cts_hold_paths.txt
puts [exec cat $report_dir/cts_wns.txt]

write_db $::env(FLOW_OUT)
