# Slack of a placed block at one corner
source [file join [file dirname [info script]] common.tcl]

set report_dir [env_or FLOW_REPORTS [file dirname $::env(FLOW_IN)]/reports]
set stage [file rootname [file tail $::env(FLOW_IN)]]
set prefix $report_dir/${stage}_[string tolower $corner]
file mkdir $report_dir

# The clocks are still ideal, so hold here shows data paths that are short by
# themselves, before the tree and hold repair.
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $prefix.txt
report_tns -max -digits 1 >> $prefix.txt
report_worst_slack -min -digits 1 >> $prefix.txt
report_tns -min -digits 1 >> $prefix.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > ${prefix}_hold_paths.txt
puts [exec cat $prefix.txt]
