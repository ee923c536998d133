# Bump feed points of the top for sign-off's [power.sources]
#
# Run with tclsh: top_power_sources.tcl SLICE_LEF write|check
# The bump array follows the die, which follows the slice outline, so the points are
# computed from flow/top/geometry.tcl and the slice abstract, as the power grid is.
# "write" replaces everything below the marker in signoff/falconet_tex.toml, and
# "check" fails if that part differs from what the grid would use.

lassign $argv slice_lef action
set config signoff/falconet_tex.toml
set marker "# Bump feed points, written by scripts/top_power_sources.tcl"

set channel [open $slice_lef r]
set lef [read $channel]
close $channel
if {![regexp {MACRO\s+falconet_slice\M.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef -> slice_width slice_height]} {
    error "no size for falconet_slice in $slice_lef"
}
source flow/top/geometry.tcl

# Points on each M9 strap under the bump: at the bump's height and 5 um either side.
# pdngen builds the straps at -6.4, 0 and +6.4 um from the bump and drops those at
# -3.2 and +3.2, whose 1.2 um gaps to their neighbours are under M9's spacing. The
# stripe offset in flow/top/pdn.tcl puts each strap's centre 1 um (half its width)
# west of the bump's x plus the shift. Points on the dropped straps lay on the 16 um
# pad squares until those were removed, and then on no wire (sign-off run of
# 4452c79, which stopped at that error).
set built_straps {-6.4 0.0 6.4}
set section "$marker\n# from flow/top/geometry.tcl and the slice abstract. Do not edit below this line.\n"
append section "\[power.sources\]\n"
foreach net {VDD VSS} {
    append section "$net = \[\n"
    foreach site [bump_sites] {
        lassign $site site_net x y
        if {$site_net ne $net} continue
        set points {}
        foreach shift $built_straps {
            foreach rise {-5.0 0.0 5.0} {
                lappend points [format {["M9", %.3f, %.3f]} [expr {$x + $shift - $bump_strap_width / 2}] [expr {$y + $rise}]]
            }
        }
        append section "    [join $points {, }],\n"
    }
    append section "\]\n"
}

set channel [open $config r]
set text [read $channel]
close $channel
set start [string first $marker $text]
if {$start < 0} {
    error "$config has no line starting with: $marker"
}
set head [string range $text 0 [expr {$start - 1}]]

switch $action {
    write {
        set channel [open $config w]
        puts -nonewline $channel $head$section
        close $channel
        puts "top_power_sources: [llength [bump_sites]] bumps written to $config"
    }
    check {
        if {[string range $text $start end] ne $section} {
            error "$config: power sources differ from the bump array; run make top-power-sources"
        }
        puts "top_power_sources: $config matches the bump array"
    }
    default {
        error "usage: top_power_sources.tcl SLICE_LEF write|check"
    }
}
