# Net names of the routed top that no SPEF reader can mistake for an instance's pin
#
# The top's placement and clock-tree scripts name each buffer's output net after the
# buffer (clkpad_south_1, spine3_strip_4 and so on). In a SPEF file a node of such a
# net, 'clkpad_south_1:164', then reads as pin 164 of the instance clkpad_south_1, and
# OpenSTA drops it (STA-1652), which leaves the net's parasitics in pieces. Each such
# net takes the suffix _net here, before the ECO, extraction and sign-off read it.
# Only names change; no wire or cell does.
read_db $::env(FLOW_IN)
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    set new ${name}_net
    if {[$block findNet $new] ne "NULL"} {
        error "net_names: $new is taken, so $name cannot be renamed"
    }
    $net rename $new
    incr renamed
}

# Check: no net is left with an instance's name.
set left 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        incr left
    }
}
puts "net_names: $renamed nets renamed, $left left with an instance's name"
if {$left > 0} {
    error "net_names: $left nets still share an instance's name"
}
write_db $::env(FLOW_OUT)
