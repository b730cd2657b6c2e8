# =============================================================================
# cut_chain.tcl    Bank netlist with chain 1 cut at its 100th flop
# =============================================================================

read_db $::env(DATABASE)

# The 100th flop of chain 1 in the chain list
set handle [open $::env(CHAINS)]
set chain ""
set position 0
set victim ""
while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> chain]} {
        set position 0
    } elseif {$chain eq "1" && [incr position] == 100} {
        set victim [string trim $line]
    }
}
close $handle
if {$victim eq ""} {
    error "chain 1 has fewer than 100 flops"
}

set inst [[ord::get_db_block] findInst $victim]
if {$inst eq "NULL"} {
    error "no instance $victim"
}
[$inst findITerm SI] disconnect
puts "scan input of $victim left open"

write_verilog $::env(NETLIST)
