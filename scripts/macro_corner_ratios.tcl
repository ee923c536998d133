# SS/TT and FF/TT ratios of kit cells, and the macro scale factors
# Run as: tclsh scripts/macro_corner_ratios.tcl [FACTORS_FILE]

# The SRAM macros have a typical view only. Their slow and fast views scale it by the
# ratios that the kit's own cells show between corners, so every macro figure at SS
# or FF is an estimate. We take the largest SS/TT and the smallest FF/TT ratio of any
# delay or transition entry, rounded outwards to 0.01, so the macro slows down at SS
# and speeds up at FF at least as much as any of these cells.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Cells measured
# The SRAM threshold flavor of the kit's cells is included as the nearest match to
# the devices of a memory periphery.
set samples {
    BUFx2_ASAP7_75t_R    asap7sc7p5t_INVBUF_RVT_%s_nldm_220122.lib.gz
    INVx1_ASAP7_75t_R    asap7sc7p5t_INVBUF_RVT_%s_nldm_220122.lib.gz
    DFFHQNx1_ASAP7_75t_R asap7sc7p5t_SEQ_RVT_%s_nldm_220123.lib
    BUFx2_ASAP7_75t_SRAM asap7sc7p5t_INVBUF_SRAM_%s_nldm_220122.lib.gz
    DFFHQNx1_ASAP7_75t_SRAM asap7sc7p5t_SEQ_SRAM_%s_nldm_220123.lib
}
set corners {SS TT FF}
set delay_tables {cell_rise cell_fall rise_transition fall_transition}
set check_tables {rise_constraint fall_constraint}

proc read_text {path} {
    set channel [open $path r]
    if {[file extension $path] eq ".gz"} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

# Groups of one kind in a Liberty text, as {name body} pairs
proc groups {text kind {limit 0}} {
    set found {}
    set position 0
    while {($limit == 0 || [llength $found] < 2 * $limit)
           && [regexp -indices -start $position "\\m$kind\\s*\\((\[^)\]*)\\)\\s*\\\{" $text match name]} {
        set open [lindex $match 1]
        set depth 1
        set index [expr {$open + 1}]
        while {$depth > 0} {
            switch -- [string index $text $index] {
                "\{" { incr depth }
                "\}" { incr depth -1 }
                ""   { error "unbalanced braces in $kind group" }
            }
            incr index
        }
        lappend found [string trim [string range $text {*}$name] "\" "] \
            [string range $text [expr {$open + 1}] [expr {$index - 2}]]
        set position $index
    }
    return $found
}

proc attribute {body name} {
    if {[regexp "\\m$name\\s*:\\s*\"?(\[^\";\]+)\"?\\s*;" $body -> value]} {
        return [string trim $value]
    }
    return ""
}

proc table_values {body} {
    if {![regexp {values\s*\(([^)]*)\)} $body -> numbers]} {
        error "table without values"
    }
    return [regexp -all -inline {[-+0-9.eE]+} [string map {\\ " "} $numbers]]
}

# Every table of a cell, keyed by pin, related pin, timing type and table name
proc cell_tables {text cell_name} {
    set start [string first "cell ($cell_name)" $text]
    if {$start < 0} {
        error "no cell $cell_name"
    }
    set cell [lindex [groups [string range $text $start end] cell 1] 1]
    set tables {}
    foreach {pin pin_body} [groups $cell pin] {
        foreach {-> timing} [groups $pin_body timing] {
            set key "$pin [attribute $timing related_pin] [attribute $timing timing_type]"
            foreach table [concat $::delay_tables $::check_tables] {
                foreach {-> body} [groups $timing $table] {
                    regexp {index_1\s*\(([^)]*)\)} $body -> index_1
                    regexp {index_2\s*\(([^)]*)\)} $body -> index_2
                    dict set tables "$key $table" [list [table_values $body] "$index_1 $index_2"]
                }
            }
        }
    }
    return $tables
}

# Tables by corner
set cache {}
set data {}
foreach {cell pattern} $samples {
    foreach corner $corners {
        set path $lib_dir/[format $pattern $corner]
        if {![dict exists $cache $path]} {
            dict set cache $path [read_text $path]
        }
        dict set data $cell $corner [cell_tables [dict get $cache $path] $cell]
    }
}

# Ratios
# Setup, hold and pulse width tables are listed for comparison but set no factor,
# since their entries pass through zero (the fall hold of DFFHQNx1 changes sign
# across its table). Entries under 5 ps at TT are skipped there.
set slow_ratio 0.0
set fast_ratio 1e9
puts [format "%-24s %-34s %-16s %13s %13s" cell arc table SS/TT FF/TT]
foreach cell [dict keys $data] {
    set typical [dict get $data $cell TT]
    foreach key [lsort [dict keys $typical]] {
        lassign [dict get $typical $key] typical_values typical_index
        set table [lindex $key end]
        set arc [join [lrange $key 0 end-1]]
        set line [format "%-24s %-34s %-16s" $cell $arc $table]
        foreach corner {SS FF} {
            lassign [dict get $data $cell $corner $key] values index
            if {$index ne $typical_index} {
                error "$cell $key: the $corner table has other indices than TT"
            }
            set low 1e9
            set high 0.0
            set skipped 0
            foreach value $values reference $typical_values {
                if {$table in $check_tables && abs($reference) < 5.0} {
                    incr skipped
                    continue
                }
                set ratio [expr {double($value) / $reference}]
                set low [expr {min($low, $ratio)}]
                set high [expr {max($high, $ratio)}]
            }
            if {$skipped == [llength $values]} {
                append line [format " %13s" "(< 5 ps)"]
                continue
            }
            append line [format " %6.3f-%6.3f" $low $high]
            if {$table in $check_tables} {
                continue
            }
            if {$corner eq "SS"} {
                set slow_ratio [expr {max($slow_ratio, $high)}]
            } else {
                set fast_ratio [expr {min($fast_ratio, $low)}]
            }
        }
        puts $line
    }
}

set slow_factor [expr {ceil($slow_ratio * 100 - 1e-9) / 100.0}]
set fast_factor [expr {floor($fast_ratio * 100 + 1e-9) / 100.0}]
puts [format "largest SS/TT ratio %.4f, smallest FF/TT ratio %.4f" $slow_ratio $fast_ratio]
puts [format "factors: slow %.2f, fast %.2f (estimates)" $slow_factor $fast_factor]

if {[llength $argv] > 0} {
    set channel [open [lindex $argv 0] w]
    puts $channel [format "slow %.2f\nfast %.2f" $slow_factor $fast_factor]
    close $channel
}
