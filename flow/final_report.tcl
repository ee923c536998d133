# Slack, skew and design rules of the routed block at one corner, from its SPEF
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

set report_dir [env_or FLOW_REPORTS [file dirname $::env(FLOW_IN)]/reports]
set prefix $report_dir/final_[string tolower $corner]
file mkdir $report_dir

report_worst_slack -max -digits 1 > $prefix.txt
report_tns -max -digits 1 >> $prefix.txt
report_worst_slack -min -digits 1 >> $prefix.txt
report_tns -min -digits 1 >> $prefix.txt
report_clock_skew -digits 1 >> $prefix.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $prefix.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > ${prefix}_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > ${prefix}_hold_paths.txt
puts [exec cat $prefix.txt]
