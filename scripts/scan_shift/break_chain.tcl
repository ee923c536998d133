# Netlist with the scan inputs of two flops on chains 0 and 1 swapped
read_db $::env(SCAN_DB)

# Next flop along a chain. Repair can put buffers on the shift path, and a buffer
# there can share the net with buffers of the functional loads, so every buffer on
# the way is followed.
proc next_flop {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
        set next_nets {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [$iterm getInst]
                }
                if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend next_nets [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set nets $next_nets
    }
    return ""
}

proc chain_flops {in_port} {
    set net [[[ord::get_db_block] findBTerm $in_port] getNet]
    set order {}
    while {[set flop [next_flop $net]] ne ""} {
        lappend order $flop
        set net [[$flop findITerm QN] getNet]
        if {[llength $order] > 100000} {
            error "scan: chain from $in_port loops"
        }
    }
    return $order
}

# A third of the way along chain 0 and two thirds along chain 1, so that both chains
# change length
set chain0 [chain_flops {scan_in[0]}]
set chain1 [chain_flops {scan_in[1]}]
if {[llength $chain0] < 3 || [llength $chain1] < 3} {
    error "scan: chains 0 and 1 not found in $::env(SCAN_DB)"
}
set first [lindex $chain0 [expr {[llength $chain0] / 3}]]
set second [lindex $chain1 [expr {2 * [llength $chain1] / 3}]]

set first_input [$first findITerm SI]
set second_input [$second findITerm SI]
set first_net [$first_input getNet]
set second_net [$second_input getNet]
$first_input disconnect
$second_input disconnect
$first_input connect $second_net
$second_input connect $first_net
puts "scan: chains 0 and 1 walk [llength $chain0] and [llength $chain1] flops"
puts "scan: SI of [$first getName] (chain 0) and [$second getName] (chain 1) swapped"

write_verilog $::env(SCAN_NETLIST)
