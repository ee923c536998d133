# Picture of a routed block: cells, signal and clock wiring, without the power grid
read_db $::env(CHECK_DB)

set options {}
foreach control {Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
set full [file rootname $::env(IMAGE)]_full.png
save_image -resolution 0.05 {*}$options $full
exec convert $full -resize 640x -depth 8 -colors 32 $::env(IMAGE)
file delete $full
