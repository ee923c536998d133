# Global route and repair on its parasitics
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
set_propagated_clock [all_clocks]

set report_dir [env_or FLOW_REPORTS [file dirname $::env(FLOW_OUT)]/reports]
file mkdir $report_dir
set block [ord::get_db_block]

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}]
set_max_fanout 24 [current_design]

# At the top a repair buffer can land on a slice, tens of microns from the nearest row,
# so that level lets the legalizer move cells further (FLOW_DPL_DISPLACEMENT, um).
set displacement [env_or FLOW_DPL_DISPLACEMENT {}]
set legalize_args [expr {$displacement eq "" ? {} : [list -max_displacement [list $displacement $displacement]]}]

# Global route
# M2 carries the rails' vias and most pin access, so it gets less capacity than the
# layers above.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-$top_routing_layer 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/grt_congestion.rpt \
    -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report_dir/grt_before_repair.txt
report_worst_slack -min -digits 1 >> $report_dir/grt_before_repair.txt
puts [exec cat $report_dir/grt_before_repair.txt]

# Repair on global-route parasitics
repair_design
global_route -start_incremental
detailed_placement {*}$legalize_args
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -skip_last_gasp
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement {*}$legalize_args
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_timing.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report_dir/grt_wns.txt
report_tns -max -digits 1 >> $report_dir/grt_wns.txt
report_worst_slack -min -digits 1 >> $report_dir/grt_wns.txt
report_tns -min -digits 1 >> $report_dir/grt_wns.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $report_dir/grt_paths.txt
puts [exec cat $report_dir/grt_wns.txt]
write_db $::env(FLOW_OUT)

