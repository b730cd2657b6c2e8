# =============================================================================
# floorplan_arb.tcl    Arbiter outline and edge pins
# =============================================================================

# =============================================================================
# Settings
# =============================================================================

set utilization     0.58
set margin          1.080
set halo            1.080
set aspect          3.250
# The core outline, as {width height} in um. Frozen at RTL freeze as
# {119.448 36.720}, which the synthesis of the frozen RTL fills to 56.4%;
# release 3.0 narrows it to the specification's 58%, keeping its 136 rows.
set frozen_outline  {116.100 36.720}
set scan_exclude    {}

# =============================================================================
# Outline
# =============================================================================

# The arbiter fills the south strip under the banks, so it keeps the
# plan's proportions of 130 by 40 um and takes its area from the netlist
set synth_cell_area [instance_area 0]
set macro_area      [instance_area 1]

set core_area   [expr {($synth_cell_area + $macro_area) / $utilization}]
set core_height [expr {floor(sqrt($core_area / $aspect) / 0.270) * 0.270}]
set core_width  [snap [expr {$core_area / $core_height}] 0.054]
if {[llength $frozen_outline]} {
    lassign $frozen_outline core_width core_height
}
# The floorplan check's bad case builds another core here (FLOORPLAN_CORE,
# "width height" in um); no build of the design sets it
if {[info exists ::env(FLOORPLAN_CORE)]} {
    lassign $::env(FLOORPLAN_CORE) core_width core_height
}
puts [format "arbiter core %.3f x %.3f um" $core_width $core_height]

make_outline [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}] $margin
set core_top   [expr {$margin + $core_height}]
set core_right [expr {$margin + $core_width}]

# Bits of element index of a vector port, element width bits
proc element_bits {port width index} {
    set bits {}
    for {set bit [expr {$index * $width}]} {$bit < ($index + 1) * $width} {incr bit} {
        lappend bits $port\[$bit\]
    }
    return $bits
}

# =============================================================================
# Request ports
# =============================================================================

# Pipes 0 and 1 arrive from the port stations at the west end of the south
# strip, pipes 2 and 3 from the east end
set side_slots [concat \
    [pin_slots M4 y $margin $core_top {} $margin] \
    [pin_slots M6 y $margin $core_top $partition_m6 $margin]]

foreach {side pipes} {west {0 1} east {2 3}} {
    set pins {}
    foreach pipe $pipes {
        lappend pins req_valid\[$pipe\] credit\[$pipe\] {*}[element_bits req_data 40 $pipe]
    }
    place_edge_pins $side $pins $side_slots
}

# =============================================================================
# Bank and centre ports
# =============================================================================

# The north edge faces the bank row: each bank's grant and replay ports
# under that bank, west to east, and the progress, configuration and release
# ports in the middle, where they come down the centre channel
proc bank_group {bank} {
    return [concat \
        gnt_valid\[$bank\] [element_bits gnt_kind 2 $bank] [element_bits gnt_pipe 2 $bank] \
        [element_bits gnt_index 4 $bank] [element_bits gnt_req 40 $bank] \
        rpl_valid\[$bank\] [element_bits rpl_pipe 2 $bank] [element_bits rpl_index 4 $bank] \
        bank_ready\[$bank\] bank_init_done\[$bank\] bank_rel_busy\[$bank\]]
}
set centre_group [concat [bus_bits prog_*] [bus_bits cfg_*] \
    rel_start [bus_bits rel_start_slot*] rel_done rel_active [bus_bits rel_slot*] init_done]

set north_slots [pin_slots M5 x $margin $core_right $partition_m5 $margin]
place_edge_pins north [concat [bank_group 0] [bank_group 1] $centre_group [bank_group 2] [bank_group 3]] \
    $north_slots

# =============================================================================
# Clock, reset and scan
# =============================================================================

# The clock pin stands at the south edge centre, over the die's clock pin
set centre      [expr {($margin + $core_right) / 2}]
set south_slots [lsort -real -index 0 [pin_slots M5 x $margin $core_right $partition_m5 $margin]]
set clock_slot  [lindex $south_slots [lsearch -real -sorted -bisect -index 0 $south_slots $centre]]
set west_slots  {}
set east_slots  {}
foreach slot $south_slots {
    set x [lindex $slot 0]
    if {$x < $centre - 2 && $x > $centre - 20} {
        lappend west_slots $slot
    } elseif {$x > $centre + 2 && $x < $centre + 20} {
        lappend east_slots $slot
    }
}
place_edge_pins south {scan_in[0] scan_out[0] rst_n} $west_slots
place_edge_pins south {scan_en scan_mode scan_out[1] scan_in[1]} $east_slots
place_edge_pins south clk [list $clock_slot]
