# =============================================================================
# untie_flop.tcl    Placed bank with one spare flop's SI on logic
# =============================================================================

read_db $::env(DATABASE)
set block [ord::get_db_block]

set flop [$block findInst $::env(SPARE_FLOP)]
if {$flop eq "NULL"} {
    error "no spare flop $::env(SPARE_FLOP)"
}

# The output net of the first two-input NAND of the logic
set logic_net ""
foreach inst [$block getInsts] {
    if {[string match NAND2* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set logic_net [[$inst findITerm Y] getNet]
        break
    }
}
if {$logic_net eq "" || $logic_net eq "NULL"} {
    error "no NAND2 output net"
}

# The tie net is dont_touch
set scan_input [$flop findITerm SI]
[$scan_input getNet] setDoNotTouch 0
$scan_input disconnect
$scan_input connect $logic_net
puts "spare flop [$flop getName]: SI on [$logic_net getName]"
write_db $::env(OUT)
