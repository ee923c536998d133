# Flat timing of falconet_tex through the slices' own netlists and parasitics

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set report_dir [setting FLAT_REPORT_DIR build/layout_checks/flat]
set result_file $report_dir/${mode}_[string tolower $corner].row
file mkdir $report_dir
set failures {}

proc fail {message} {
    puts "flat_timing: FAIL $message"
    lappend ::failures $message
}

# Write the summary row and stop. A session that cannot finish still leaves a row.
proc finish {{row ""}} {
    set status [expr {[llength $::failures] ? "FAIL" : "pass"}]
    if {$row eq ""} {
        set row [format "%-6s %-6s  %s" $::mode $::corner "cannot run: [lindex $::failures 0]"]
    } else {
        append row "  $status"
    }
    set channel [open $::result_file w]
    puts $channel $row
    close $channel
    puts "flat_timing: $row"
    if {[llength $::failures]} {
        exit 1
    }
    exit 0
}

# Inputs
set top_netlist [setting FLAT_TOP_NETLIST]
set slice_netlist [setting FLAT_SLICE_NETLIST]
set top_spef [setting FLAT_TOP_PARASITICS]/$corner.spef
set slice_spef [setting FLAT_SLICE_PARASITICS]/$corner.spef
set sdc [setting FLAT_SDC constraints/falconet_tex.sdc]
set macro_lib_dir [setting MACRO_LIB_DIR build/macros]
set macro_names [setting FLAT_MACROS {fakeram_256x64 fakeregfile_64x64}]
set slice_count [setting FLAT_SLICE_COUNT 8]
set unannotated_limit [setting FLAT_UNANNOTATED_MAX 10]
set skew_limit [setting FLAT_SKEW_LIMIT_PS 100]

# Placed databases have no extracted parasitics yet, so development runs can leave
# them out. The flat-timing target never does.
set without_parasitics [expr {[setting FLAT_NO_SPEF 0] eq "1"}]

if {$mode ni {func shift}} {
    fail "unknown mode $mode"
    finish
}
set kit_lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macro_suffix [dict get {SS _ss TT "" FF _ff} $corner]
set libraries {}
foreach flavor {R L SL} {
    set vt ${flavor}VT
    lappend libraries \
        $kit_lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        $kit_lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macro_names {
    lappend libraries $macro_lib_dir/$macro$macro_suffix.lib
}
set inputs [concat $libraries [list $top_netlist $slice_netlist $sdc]]
if {!$without_parasitics} {
    lappend inputs $top_spef $slice_spef
}
foreach file $inputs {
    if {$file eq "" || ![file readable $file]} {
        fail "missing input '$file'"
    }
}
if {[llength $failures]} {
    finish
}

sta::set_thread_count 2
suppress_msg 1212

# The kit's clock gate (ICGx*) conditions its falling CLK to GCLK arc on the enables.
# OpenSTA then passes no rising edge through a gate that case analysis holds open, as
# scan_en does in the shift mode, and every flop behind it goes untimed. We read a
# copy of such a library with that condition removed. FLAT_MEND_CLOCK_GATES=0 reads
# the kit's library as it is, which the bad-input check uses.
file mkdir $report_dir/liberty
foreach library $libraries {
    if {[file extension $library] eq ".lib" && [setting FLAT_MEND_CLOCK_GATES 1]} {
        set channel [open $library]
        set text [read $channel]
        close $channel
        set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {$mended} {
            set library $report_dir/liberty/[file tail $library]
            set channel [open $library w]
            puts -nonewline $channel $text
            close $channel
        }
    }
    read_liberty $library
}

# Netlists
# The slice enters as its own netlist, so its clock latency is that of its own tree
# and wires, never the figure in its Liberty view.
read_verilog $slice_netlist
read_verilog $top_netlist
sta::redirect_string_begin
set linked [expr {![catch {link_design -no_black_boxes falconet_tex} message] && $message}]
set link_report [sta::redirect_string_end]
puts -nonewline $link_report
if {!$linked} {
    set cause [lindex [regexp -inline -line {^(?:Warning|Error).*$} "$link_report\n$message"] 0]
    fail "link of falconet_tex failed: $cause"
    finish
}
set slices [get_cells -quiet -filter "ref_name == falconet_slice" *]
set slice_names [lmap slice $slices { get_full_name $slice }]
if {[llength $slices] != $slice_count} {
    fail "[llength $slices] falconet_slice instances, $slice_count expected"
}
foreach slice $slices {
    if {![get_property $slice is_hierarchical]} {
        fail "[get_full_name $slice] is a leaf cell, not the slice netlist"
    }
}
if {[llength $failures]} {
    finish
}

# Parasitics
# Extracted names of a flat layout contain slashes, so sign-off may write the SPEF with
# '|' as its divider. The netlist keeps '/' as divider and escapes the slashes inside
# names, which is what the reader then matches, so the divider is left alone.
proc spef_design {file} {
    set channel [open $file]
    set design ""
    for {set line 0} {$line < 30 && [gets $channel text] >= 0} {incr line} {
        regexp {^\*DESIGN\s+"?([^"\s]+)} $text -> design
    }
    close $channel
    return $design
}

set unannotated 0
set unannotated_names {}
if {$without_parasitics} {
    puts "flat_timing: development run without parasitics"
} else {
    foreach {file design} [list $top_spef falconet_tex $slice_spef falconet_slice] {
        if {[spef_design $file] ne $design} {
            fail "$file is the SPEF of '[spef_design $file]', not of $design"
        }
    }
    if {[llength $failures]} {
        finish
    }
    if {[catch {read_spef $top_spef} message]} {
        fail "$top_spef: $message"
        finish
    }
    foreach slice $slice_names {
        if {[catch {read_spef -path $slice $slice_spef} message]} {
            fail "$slice_spef for $slice: $message"
            finish
        }
    }

    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
    # The names of the unannotated drivers stand between their count and the count of
    # partially annotated drivers.
    set listed $annotation
    set partial [string first " partially unannotated drivers" $listed]
    if {$partial >= 0} {
        set listed [string range $listed 0 $partial]
    }
    set unannotated_names [lmap {line name} [regexp -all -inline -line {^ +(\S+)$} $listed] { set name }]
    if {[llength $unannotated_names] != $unannotated} {
        fail "read [llength $unannotated_names] names of $unannotated unannotated drivers"
        finish
    }
    # A driver that reaches no load (an unused output, a clock tree's dummy load) has
    # nothing to time and no wire to extract, so only drivers of loaded nets count. A
    # name that does not resolve to a single pin counts.
    set unloaded 0
    set loaded_names {}
    foreach name $unannotated_names {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1} {
            # An unconnected pin gives the net NULL.
            set net [get_nets -quiet -of_objects $pin]
            set loads 0
            # Every other pin on the net (a load, or a block's pin that leads on) and
            # every output port counts as a load.
            if {[llength $net] && $net ne "NULL"} {
                incr loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1}]
                incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
            }
            if {$loads <= 0} {
                incr unloaded
                continue
            }
        }
        lappend loaded_names $name
    }
    puts "flat_timing: $unannotated drivers without parasitics, $unloaded of them with no load"
    set unannotated [llength $loaded_names]
    set unannotated_names $loaded_names
    set file [open $report_dir/${mode}_[string tolower $corner]_unannotated.txt w]
    puts $file $annotation
    close $file
    # Missing parasitics make every slack look better than it is, so timing stops here.
    if {$unannotated > $unannotated_limit} {
        set examples [join [lrange $unannotated_names 0 4] ", "]
        fail "$unannotated drivers without parasitics, at most $unannotated_limit allowed (e.g. $examples)"
        finish
    }
}

# Constraints
# The SDC picks its mode from SIGNOFF_MODE, as in a sign-off session. Clocks are
# propagated through the built trees, with on-chip variation and the recovery and
# gating checks that sign-off enables. Note that the port budgets count from the mean
# clock arrival over every flop loaded here, the slices' included, so top port paths
# can differ from the top's own sign-off run by the gap between the two means.
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner]
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
    set ::env($name) [set ::$name]
}
# The port budgets count from the registers that the top's own sign-off picked in this
# mode and corner, read from the constraints it wrote.
set reference_sdc [setting FLAT_REFERENCE_SDC]
if {$reference_sdc ne ""} {
    if {![file readable $reference_sdc]} {
        fail "missing reference constraints '$reference_sdc'"
        finish
    }
    set channel [open $reference_sdc]
    set text [read $channel]
    close $channel
    set ::port_reference_pins [dict create]
    foreach clock {clk ring_clk} {
        set pattern [string map [list CLOCK $clock] {-clock \[get_clocks \{CLOCK\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}]
        if {![regexp -- $pattern $text -> pin]} {
            fail "$reference_sdc names no reference register of $clock"
            finish
        }
        dict set ::port_reference_pins $clock $pin
        puts "flat_timing: ports of $clock count from $pin"
    }
}
set ::clock_tree_built 1
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {[catch {source $sdc} message]} {
    fail "$sdc: $message"
    finish
}
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual] && ![get_property $clock is_propagated]} {
        set_propagated_clock $clock
    }
}

# Slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set prefix $report_dir/${mode}_[string tolower $corner]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > ${prefix}_hold.txt
if {$setup_wns < 0} {
    fail [format "setup slack %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
    fail [format "hold slack %.1f ps" $hold_wns]
}

# Clock skew through the hierarchy
# Each flop's clock arrival is taken midway between its early and late arrival, as for
# the port budgets. Macros and clock gates are left out. The skew is the spread over
# the top's own flops and every slice's flops together.
set groups {}
set unclocked 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    set cell [get_property [$pin instance] ref_name]
    if {$cell in $macro_names} {
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e9 || abs($late) > 1e9} {
        incr unclocked
        continue
    }
    set name [get_full_name $pin]
    set group top
    foreach slice $slice_names {
        if {[string match $slice/* $name]} {
            set group $slice
            break
        }
    }
    dict lappend groups $group [expr {($early + $late) / 2.0}]
}

set arrivals [concat {*}[dict values $groups]]
set skew_file [open ${prefix}_clock_arrival.txt w]
puts $skew_file [format "%-10s %7s %9s %9s %9s" group flops min_ps mean_ps max_ps]
dict for {group values} $groups {
    puts $skew_file [format "%-10s %7d %9.1f %9.1f %9.1f" $group [llength $values] \
        [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]]
}
if {![llength $arrivals] || ![dict exists $groups top] || [dict size $groups] != $slice_count + 1} {
    set skew NaN
    fail "clk reaches the flops of [dict size $groups] of the [expr {$slice_count + 1}] levels' instances"
} else {
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts $skew_file [format "skew %.1f ps over %d flops, %d flops without a clk arrival" \
        $skew [llength $arrivals] $unclocked]
    if {$skew > $skew_limit} {
        fail [format "clock skew %.1f ps through the hierarchy, limit %s ps" $skew $skew_limit]
    }
}
# A flop that clk reaches in the netlist but not in timing (a clock gate's condition
# that case analysis closes, for one) would drop out of the skew unseen.
if {$unclocked > 0} {
    fail "$unclocked flops on clk without a clock arrival"
}
close $skew_file
puts [exec cat ${prefix}_clock_arrival.txt]

set parasitics [expr {$without_parasitics ? "none" : $unannotated}]
finish [format "%-6s %-6s %9.1f %11.1f %9.1f %11.1f %9.1f %12s" $mode $corner \
    $setup_wns $setup_tns $hold_wns $hold_tns $skew $parasitics]
