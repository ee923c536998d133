# Macro Liberty copies for the typical, slow and fast corners
# Run with tclsh: macro_libs.tcl OUT_DIR FACTORS_FILE LIB...

# The power-virus figures of the specification (2.5 mW a 256x64 macro and 1.6 mW a
# 64x64 macro) are the whole power of a macro, and sign-off adds them to what the
# Liberty file charges. The kit's files charge every clock edge and pin toggle, and some
# leakage, so every copy drops each internal_power group and zeroes the leakage.

# The kit has a typical view only. The slow and fast copies scale every delay and
# transition by the factors that scripts/macro_corner_ratios.tcl measures on the kit's
# own cells, so their figures are estimates. Setup, hold and minimum period are scaled
# too but never fall below the typical value, because a faster corner must not ease a
# check that was characterized at typical.

proc closing_brace {text open} {
    set depth 1
    set index [expr {$open + 1}]
    while {$depth > 0} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { incr depth -1 }
            ""   { error "unbalanced braces after offset $open" }
        }
        incr index
    }
    return $index
}

proc strip_power {text} {
    set out ""
    set position 0
    while {[regexp -indices -start $position {internal_power\s*\(\s*\)\s*\{} $text match]} {
        lassign $match start open
        append out [string range $text $position [expr {$start - 1}]]
        set position [closing_brace $text $open]
    }
    append out [string range $text $position end]
    regsub -all {\mcell_leakage_power\s*:\s*[0-9.eE+-]+\s*;} $out {cell_leakage_power : 0.0;} out
    return $out
}

proc scaled {value factor kind} {
    set result [expr {$value * $factor}]
    if {$kind eq "check"} {
        set result [expr {max($value, $result)}]
    }
    return [format %.4f $result]
}

# Every values table inside a timing group. Indices stay as they are.
proc scale_tables {text factor} {
    set out ""
    set position 0
    set count 0
    while {[regexp -indices -start $position {\mtiming\s*\(\s*\)\s*\{} $text match]} {
        lassign $match start open
        set end [closing_brace $text $open]
        set body [string range $text $start [expr {$end - 1}]]
        set type combinational
        regexp {timing_type\s*:\s*(\w+)} $body -> type
        switch -glob -- $type {
            rising_edge - falling_edge - combinational* { set kind delay }
            setup_* - hold_* - recovery_* - removal_* { set kind check }
            default { error "timing type $type has no scaling rule" }
        }

        set scaled_body ""
        set table_position 0
        while {[regexp -indices -start $table_position {(\w+)\s*\([^)]*\)\s*\{[^\{\}]*values\s*\(([^)]*)\)} \
                $body table name numbers]} {
            set table_name [string range $body {*}$name]
            set allowed [expr {$kind eq "delay" ? {cell_rise cell_fall rise_transition fall_transition}
                                                : {rise_constraint fall_constraint}}]
            if {$table_name ni $allowed} {
                error "table $table_name in a $type arc has no scaling rule"
            }
            append scaled_body [string range $body $table_position [expr {[lindex $numbers 0] - 1}]]
            set values [string range $body {*}$numbers]
            set values [regsub -all {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $values \
                "\[scaled & $factor $kind\]"]
            append scaled_body [subst -novariables -nobackslashes $values]
            set table_position [expr {[lindex $numbers 1] + 1}]
            incr count
        }
        append scaled_body [string range $body $table_position end]

        append out [string range $text $position [expr {$start - 1}]] $scaled_body
        set position $end
    }
    append out [string range $text $position end]

    set periods [regexp -all -inline {min_period\s*:\s*[0-9.]+} $out]
    foreach period [lsort -unique $periods] {
        regexp {[0-9.]+$} $period value
        set out [string map [list $period "min_period : [scaled $value $factor check]"] $out]
    }
    return [list $out $count]
}

# Operating point and comment of a scaled copy
proc corner_header {text corner factor} {
    lassign [dict get {
        ss {0.63 100 ss_0p63v_100c}
        ff {0.77 0 ff_0p77v_0c}
    } $corner] voltage temperature conditions
    regsub {comment\s*:\s*"[^"]*"\s*;} $text \
        "comment : \"SRAM, [string toupper $corner] view scaled by $factor from the typical view (estimate)\";" text
    regsub -all {tt_1\.0_25\.0} $text $conditions text
    regsub -all {\m(nom_)?voltage\s*:\s*0\.7\s*;} $text "\\1voltage : $voltage;" text
    regsub -all {\m(nom_)?temperature\s*:\s*25\.000\s*;} $text "\\1temperature : $temperature;" text
    return $text
}

proc write_file {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

lassign $argv out_dir factors_file
file mkdir $out_dir
set channel [open $factors_file r]
set factors [read $channel]
close $channel
foreach corner {slow fast} {
    if {![dict exists $factors $corner] || ![string is double -strict [dict get $factors $corner]]} {
        error "$factors_file: no $corner factor"
    }
}

foreach source [lrange $argv 2 end] {
    set channel [open $source r]
    set text [read $channel]
    close $channel

    # Typical copy
    set stripped [strip_power $text]
    if {[regexp {internal_power} $stripped]} {
        error "$source: internal power left after stripping"
    }
    set name [file rootname [file tail $source]]
    write_file [file join $out_dir $name.lib] $stripped
    puts "macro_libs: $name typical -> [file join $out_dir $name.lib]"

    # Slow and fast copies
    foreach {corner role} {ss slow ff fast} {
        set factor [dict get $factors $role]
        lassign [scale_tables $stripped $factor] scaled_text count
        if {$count == 0} {
            error "$source: no timing table found to scale"
        }
        set target [file join $out_dir ${name}_$corner.lib]
        write_file $target [corner_header $scaled_text $corner $factor]
        puts "macro_libs: $name $role, $count tables scaled by $factor -> $target"
    }
}
