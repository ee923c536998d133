# Simulation copy of the kit's cell models for the scan shift run
# Run with tclsh: cell_models.tcl OUT KIT_MODEL...

# Each cell keeps the function that the kit wrote for it. Its timing section (the
# specify block and the gates that only feed its conditions) is left out, and each
# delayed_* net that the timing checks would drive is tied to its pin. Those gates
# made Verilator's front end about twenty times slower on the slice.

set out_file [lindex $argv 0]
set out [open $out_file w]

foreach kit_file [lrange $argv 1 end] {
    set in [open $kit_file r]
    set delayed {}
    set in_function 0
    set in_timing 0
    while {[gets $in line] >= 0} {
        set text [string trim $line]
        if {[string match "module *" $text]} {
            set delayed {}
            set in_function 0
        } elseif {$text eq "// Function"} {
            set in_function 1
        } elseif {!$in_function && [regexp {^wire (delayed_\w+(?:, *delayed_\w+)*);$} $text -> names]} {
            set delayed [regsub -all {\s} $names {}]
            set delayed [split $delayed ,]
        }

        if {$in_timing} {
            if {$text eq "endspecify"} {
                set in_timing 0
            }
            continue
        }
        if {$text eq "// Timing"} {
            foreach name $delayed {
                puts $out "\tassign $name = [string range $name 8 end];"
            }
            set in_timing 1
            continue
        }

        # With zero delays a flop behind a clock gate or a clock buffer sees its edge a
        # delta after a flop on the ungated clock, and would take the new value of its
        # scan input. Flop and latch outputs are therefore copied by a nonblocking
        # assignment.
        if {[regexp {^(\s*)buf \((QN?), (int_fwire_IQN?)\);$} $line -> indent output state]} {
            puts $out "${indent}reg ${output}_held;"
            puts $out "${indent}always @($state) ${output}_held <= $state;"
            puts $out "${indent}assign $output = ${output}_held;"
            continue
        }
        puts $out $line
    }
    close $in
    if {$in_timing} {
        error "$kit_file: specify block without end"
    }
}
close $out
