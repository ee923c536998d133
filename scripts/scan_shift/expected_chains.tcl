# Expected length and inversion of every chain, from the scan-insertion reports
# Run with tclsh: expected_chains.tcl OUT SLICES SLICE_REPORT [TOP_REPORT...]

# SLICES is 1 for the slice alone and 8 for the top, whose slice s takes chains 4s to
# 4s + 3 straight from the top ports. A chain inverts once for each flop (SDFH has
# only QN) and once more where the stitching added an inverter before scan_out.

lassign $argv out_file slice_count slice_report
set top_reports [lrange $argv 3 end]

proc read_chains {report_file} {
    set chains {}
    set file [open $report_file r]
    while {[gets $file line] >= 0} {
        if {[regexp {^chain \d+ scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+) output_inverter ([01])$} \
                $line -> in_index out_index length inverter]} {
            if {$in_index != $out_index} {
                error "$report_file: chain from scan_in\[$in_index\] ends at scan_out\[$out_index\]"
            }
            dict set chains $in_index [list $length [expr {($length + $inverter) % 2}]]
        }
    }
    close $file
    if {[dict size $chains] == 0} {
        error "$report_file: no chains"
    }
    return $chains
}

set slice_chains [read_chains $slice_report]
set per_slice [dict size $slice_chains]
set expected {}
for {set slice 0} {$slice < $slice_count} {incr slice} {
    dict for {index chain} $slice_chains {
        dict set expected [expr {$slice * $per_slice + $index}] $chain
    }
}
foreach report $top_reports {
    dict for {index chain} [read_chains $report] {
        if {[dict exists $expected $index]} {
            error "$report: chain $index is listed twice"
        }
        dict set expected $index $chain
    }
}

set file [open $out_file w]
foreach index [lsort -integer [dict keys $expected]] {
    puts $file "$index [join [dict get $expected $index]]"
}
close $file
puts "scan: [dict size $expected] chains expected, written to $out_file"
