# Detailed route
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
set_propagated_clock [all_clocks]

set report_dir [env_or FLOW_REPORTS [file dirname $::env(FLOW_OUT)]/reports]
file mkdir $report_dir

# The layers come from set_routing_layers in common.tcl.
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
set allowed [env_or ROUTE_ALLOWED_VIOLATIONS 0]
puts "route: $violations routing violations left, $allowed allowed"
if {$violations > $allowed} {
    error "route: $violations routing violations left, see $report_dir/route_drc.rpt"
}

write_db $::env(FLOW_OUT)
