# Picture of the placed top: slices, cells and pins without the power grid

read_db $::env(CHECK_DB)

set options {}
foreach control {Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ne "M1"} {
        lappend options -display_option [list Layers/[$layer getName] false]
    }
}
# Cells are drawn only when they span a few pixels, so the layout is drawn fine and
# then scaled down.
set full [file rootname $::env(IMAGE)]_full.png
save_image -resolution 0.12 {*}$options $full
exec convert $full -resize 1600x $::env(IMAGE)
file delete $full
