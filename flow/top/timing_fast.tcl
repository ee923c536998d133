# Placed timing of the top at the fast corner

source flow/common.tcl
set_thread_count 4

set report_dir [env_or FLOW_REPORTS [file dirname $::env(FLOW_IN)]/reports]
file mkdir $report_dir
set stage [file rootname [file tail $::env(FLOW_IN)]]
set prefix $report_dir/${stage}_ff

# The clocks are still ideal, so hold here shows only the data paths that are short by
# themselves.
estimate_parasitics -placement
report_worst_slack -min -digits 1 > $prefix.txt
report_tns -min -digits 1 >> $prefix.txt
report_worst_slack -max -digits 1 >> $prefix.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > ${prefix}_hold_paths.txt
puts [exec cat $prefix.txt]
