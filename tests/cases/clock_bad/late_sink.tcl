# =============================================================================
# late_sink.tcl    One flop clocked through sixteen extra buffers
# =============================================================================

read_db $::env(DATABASE)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# First scan flop of the design, by name
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
set flop  [lindex $flops 0]
set pin   [$flop findITerm CLK]
set net   [$pin getNet]
lassign [$flop getLocation] x y

$pin disconnect
for {set i 0} {$i < 16} {incr i} {
    set buffer [odb::dbInst_create $block $master late_sink_buffer_$i]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block late_sink_net_$i]
    [$buffer findITerm Y] connect $net
}
$pin connect $net
puts "[$flop getName] clocked through 16 added buffers"

write_db $::env(BAD_DATABASE)
