# Picture of a routed block: cells, signal and clock wiring, without the power grid
read_db $::env(CHECK_DB)

set options {}
foreach control {Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
# IMAGE_RESOLUTION (um a pixel) and IMAGE_WIDTH (pixels) suit a level's size; the
# drawing may be at most 7,200 pixels wide.
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.05}]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 640}]
set full [file rootname $::env(IMAGE)]_full.png
save_image -resolution $resolution {*}$options $full
exec convert $full -resize ${width}x -depth 8 -colors 32 $::env(IMAGE)
file delete $full
