# Macro Liberty copies without internal power
#
# Run with tclsh: macro_libs.tcl OUT_DIR LIB...
# The power-virus figures of the specification (2.5 mW a 256x64 macro and 1.6 mW a
# 64x64 macro) are the whole power of a macro, and sign-off adds them to what the
# Liberty file charges. The kit's files charge every clock edge and pin toggle, and some
# leakage, so each copy drops every internal_power group and zeroes the leakage.

proc strip_power {text} {
    set out ""
    set position 0
    while {[regexp -indices -start $position {internal_power\s*\(\s*\)\s*\{} $text match]} {
        lassign $match start open
        append out [string range $text $position [expr {$start - 1}]]
        set depth 1
        set index [expr {$open + 1}]
        while {$depth > 0} {
            switch -- [string index $text $index] {
                "\{" { incr depth }
                "\}" { incr depth -1 }
                ""   { error "unbalanced braces after offset $start" }
            }
            incr index
        }
        set position $index
    }
    append out [string range $text $position end]
    regsub -all {\mcell_leakage_power\s*:\s*[0-9.eE+-]+\s*;} $out {cell_leakage_power : 0.0;} out
    return $out
}

lassign $argv out_dir
file mkdir $out_dir

foreach source [lrange $argv 1 end] {
    set channel [open $source r]
    set text [read $channel]
    close $channel

    set stripped [strip_power $text]
    if {[regexp {internal_power} $stripped]} {
        error "$source: internal power left after stripping"
    }

    set target [file join $out_dir [file tail $source]]
    set channel [open $target.tmp w]
    puts -nonewline $channel $stripped
    close $channel
    file rename -force $target.tmp $target
    puts "macro_libs: [file tail $source] -> $target"
}
