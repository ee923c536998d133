# Liberty views of a level against a timing of its routed netlist and SPEF

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set side [setting COMPARE_SIDE]
set design [setting COMPARE_DESIGN]
set corner [setting COMPARE_CORNER SS]
set view_dir [setting COMPARE_VIEW_DIR]
set report_dir [setting COMPARE_REPORT_DIR $view_dir/compare]
set sdc [setting COMPARE_SDC constraints/$design.sdc]
set block_libs [setting COMPARE_BLOCK_LIBS]
set input_ports [setting COMPARE_INPUTS]
set output_ports [setting COMPARE_OUTPUTS]
set clock_ports [setting COMPARE_CLOCKS clk]
set block_cells [setting COMPARE_BLOCK_CELLS {falconet_slice fakeram_256x64 fakeregfile_64x64}]
set corner_name [string tolower $corner]
file mkdir $report_dir
set failures {}

proc fail {message} {
    puts "compare_views: FAIL $message"
    lappend ::failures $message
}

proc stop_on_failure {} {
    if {[llength $::failures]} {
        puts "compare_views: $::design $::corner $::side: [llength $::failures] failures"
        exit 1
    }
}

if {$side ni {layout view}} {
    fail "COMPARE_SIDE must be layout or view, not '$side'"
}
if {$corner ni {SS TT FF}} {
    fail "unknown corner '$corner'"
}
if {$design eq "" || [llength $input_ports] == 0 || [llength $output_ports] == 0} {
    fail "COMPARE_DESIGN, COMPARE_INPUTS and COMPARE_OUTPUTS must be set"
}
stop_on_failure

# Inputs
set kit_lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macro_lib_dir [setting MACRO_LIB_DIR build/macros]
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
foreach macro {fakeram_256x64 fakeregfile_64x64} {
    lappend libraries $macro_lib_dir/$macro$macro_suffix.lib
}
foreach library $block_libs {
    lappend libraries [string map [list %c $corner_name] $library]
}
set netlist $view_dir/$design.v
set spef $view_dir/${design}_$corner_name.spef
set view_lib $view_dir/${design}_$corner_name.lib
set layout_file $report_dir/${design}_${corner_name}_layout.txt

set needed [concat $libraries [list $netlist $sdc]]
if {$side eq "layout"} {
    lappend needed $spef
} else {
    lappend needed $view_lib $layout_file
}
foreach file $needed {
    if {![file readable $file]} {
        fail "missing input '$file'"
    }
}
stop_on_failure

sta::set_thread_count [setting COMPARE_THREADS 4]
suppress_msg 1212
foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
        fail "$library: $message"
    }
}
stop_on_failure

# Ports of the level, from the netlist's module header
proc port_declarations {netlist design} {
    set channel [open $netlist]
    set declarations {}
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[regexp "^module\\s+$design\\M" $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
            lappend declarations [list $direction [string trim $range] $name]
        } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        } elseif {$inside && [llength $declarations] && [regexp {^\s*\S+\s+\S+\s*\(} $line]} {
            break
        }
    }
    close $channel
    return $declarations
}

# Design
if {$side eq "layout"} {
    read_verilog $netlist
    if {[catch {link_design $design} message] || !$message} {
        fail "link of $design failed: $message"
        stop_on_failure
    }
    if {[catch {read_spef $spef} message]} {
        fail "$spef: $message"
        stop_on_failure
    }
    set ::clock_tree_built 1
} else {
    # The view is timed as the only cell of a wrapper with the level's own ports, so
    # that the level's constraints apply to it unchanged.
    set declarations [port_declarations $netlist $design]
    if {[llength $declarations] == 0} {
        fail "no port declarations of $design in $netlist"
        stop_on_failure
    }
    if {[catch {read_liberty $view_lib} message]} {
        fail "$view_lib cannot be read: $message"
        stop_on_failure
    }
    if {[llength [get_lib_cells -quiet */$design]] != 1} {
        fail "$view_lib holds no cell $design"
        stop_on_failure
    }
    set wrapper $report_dir/${design}_${corner_name}_wrapper.v
    set names [lmap declaration $declarations { lindex $declaration 2 }]
    set channel [open $wrapper w]
    puts $channel "module ${design}_wrapper ([join $names {, }]);"
    foreach declaration $declarations {
        puts $channel "  [join $declaration { }];"
    }
    puts $channel "  $design u_view ([join [lmap name $names { string cat ".$name" "($name)" }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    if {[catch {link_design ${design}_wrapper} message] || !$message} {
        fail "link of the wrapper around $design failed: $message"
        stop_on_failure
    }
}

# Constraints
# Both sides read the level's functional constraints as its views were written, with
# the uncertainty removed and the probed ports given zero delays, so that the figures
# are the block's own. The view keeps the derates, as an integrator would time it.
# Its clocks must be propagated too: with an ideal clock, STA takes the view's clock
# tree path off every arc, as if the block's own tree had no delay.
set ::SIGNOFF_MODE func
set ::writing_views 1
if {[catch {read_sdc $sdc} message]} {
    fail "$sdc: $message"
    stop_on_failure
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

proc port_and_clock {entry} {
    set parts [split $entry :]
    if {[llength $parts] == 1} {
        lappend parts clk
    }
    return $parts
}

foreach entry $input_ports {
    lassign [port_and_clock $entry] port clock
    if {[llength [get_ports -quiet $port]] != 1} {
        fail "no input port $port"
        continue
    }
    set_input_delay 0 -clock $clock [get_ports $port]
}
foreach entry $output_ports {
    lassign [port_and_clock $entry] port clock
    if {[llength [get_ports -quiet $port]] != 1} {
        fail "no output port $port"
        continue
    }
    set_output_delay 0 -clock $clock [get_ports $port]
}
stop_on_failure

# Measurements in ps
# Input setup is the time before the clock edge at the clk pin by which data must be at
# the port: data delay from the port, less the capture clock's delay, plus the setup
# time. Clock to output is the data arrival at the port for a launch edge at 0.
set figures {}

proc worst_path {args} {
    set ends [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1]
    return [lindex $ends 0]
}

foreach entry $input_ports {
    lassign [port_and_clock $entry] port clock
    set end [worst_path -from [get_ports $port]]
    if {$end eq ""} {
        fail "no timed path from input $port"
        continue
    }
    set setup [expr {([$end data_arrival_time] - [$end target_clk_delay] + [$end margin]) * 1e12}]
    lappend figures [list setup $port $setup [get_full_name [$end pin]]]
}

foreach entry $output_ports {
    lassign [port_and_clock $entry] port clock
    set end [worst_path -to [get_ports $port]]
    if {$end eq ""} {
        fail "no timed path to output $port"
        continue
    }
    set start [[$end path] start_path]
    lappend figures [list clock_to_out $port [expr {[$end data_arrival_time] * 1e12}] [get_full_name [$start pin]]]
}

# Clock insertion
# On the layout side the arrival of the rising edge at every register clock pin of
# the clock, less its arrival at the clock port, early for the least and late for the
# greatest. The clock pins of hardened blocks and SRAMs are listed apart and not
# compared. On the view side the clock pin's min and max clock tree path.
proc liberty_insertion {file pin_name} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
        set start [string first "pin($pin_name)" $text]
    }
    if {$start < 0} {
        return {}
    }
    set end [string first "pin(" $text [expr {$start + 4}]]
    set block [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set found {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)}]
        if {[regexp $pattern $block -> value]} {
            dict set found $kind $value
        }
    }
    return $found
}

proc edge_arrival {pin edge side} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    return [$path arrival]
}

foreach clock_port $clock_ports {
    if {$side eq "view"} {
        set insertion [liberty_insertion $view_lib $clock_port]
        if {[dict size $insertion] != 2} {
            fail "no min and max clock tree path at pin $clock_port in $view_lib"
            continue
        }
        lappend figures [list insertion_min $clock_port [dict get $insertion min] $view_lib]
        lappend figures [list insertion_max $clock_port [dict get $insertion max] $view_lib]
        continue
    }
    set port_pin [sta::find_pin $clock_port]
    set clock [get_clocks -quiet $clock_port]
    if {$port_pin eq "NULL" || $port_pin eq "" || [llength $clock] != 1} {
        fail "no clock at port $clock_port"
        continue
    }
    set port_early [edge_arrival $port_pin rise min]
    set port_late [edge_arrival $port_pin rise max]
    if {$port_early eq ""} {
        fail "no clock arrival at port $clock_port"
        continue
    }

    # Own registers and the clock pins of hardened blocks and SRAMs apart
    set least {}
    set greatest {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set early [edge_arrival $pin rise min]
        set late [edge_arrival $pin rise max]
        if {$early eq "" || $late eq ""} {
            continue
        }
        set group [expr {[get_property [get_cells -of_objects $pin] ref_name] in $block_cells ? "block" : "own"}]
        if {![dict exists $least $group] || $early < [lindex [dict get $least $group] 0]} {
            dict set least $group [list $early [get_full_name $pin]]
        }
        if {![dict exists $greatest $group] || $late > [lindex [dict get $greatest $group] 0]} {
            dict set greatest $group [list $late [get_full_name $pin]]
        }
    }
    if {![dict exists $least own]} {
        fail "no clock arrival at the registers of $clock_port"
        continue
    }
    foreach {group prefix} {own insertion block block_pins} {
        if {[dict exists $least $group]} {
            lassign [dict get $least $group] time pin
            lappend figures [list ${prefix}_min $clock_port [expr {($time - $port_early) * 1e12}] $pin]
            lassign [dict get $greatest $group] time pin
            lappend figures [list ${prefix}_max $clock_port [expr {($time - $port_late) * 1e12}] $pin]
        }
    }
}
stop_on_failure

# Results
set own_file $report_dir/${design}_${corner_name}_$side.txt
set channel [open $own_file w]
foreach figure $figures {
    lassign $figure kind port value where
    puts $channel [format "%-14s %-20s %10.1f  %s" $kind $port $value $where]
}
close $channel
if {$side eq "layout"} {
    puts "compare_views: $design $corner layout figures in $own_file"
    exit 0
}

proc read_figures {file} {
    set found {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[llength $line] >= 3} {
            dict set found [lrange $line 0 1] [lindex $line 2]
        }
    }
    close $channel
    return $found
}

set layout [read_figures $layout_file]
set view [read_figures $own_file]
set table $report_dir/${design}_${corner_name}.txt
set channel [open $table w]
set header [format "%-14s %-20s %10s %10s %10s" figure port layout view difference]
puts $channel "$design $corner, ps (view less layout)"
puts $channel $header
puts $header
foreach key [lsort -unique [concat [dict keys $layout] [dict keys $view]]] {
    if {[string match block_pins* [lindex $key 0]]} {
        continue
    }
    if {![dict exists $layout $key] || ![dict exists $view $key]} {
        fail "[join $key { }] is measured on one side only"
        continue
    }
    set layout_value [dict get $layout $key]
    set view_value [dict get $view $key]
    set row [format "%-14s %-20s %10.1f %10.1f %10.1f" {*}$key $layout_value $view_value [expr {$view_value - $layout_value}]]
    puts $channel $row
    puts $row
}
close $channel
stop_on_failure
puts "compare_views: $design $corner compared, table in $table"
