# Threshold swaps of the ECO list on the routed database
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set db [ord::get_db]

set channel [open $::env(ECO_SWAPS)]
set swapped 0
while {[gets $channel line] >= 0} {
    lassign $line name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
        error "eco: $name is not a $old in [file tail $::env(FLOW_IN)]"
    }
    $inst swapMaster [$db findMaster $new]
    incr swapped
}
close $channel
puts "eco: $swapped cells swapped"

write_db $::env(FLOW_OUT)
