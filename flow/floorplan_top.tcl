# =============================================================================
# floorplan_top.tcl    Top outline, partition row and edge pins
# =============================================================================

# =============================================================================
# Settings
# =============================================================================

set margin          1.080
set halo            1.080
set edge_margin     14.000
set channel_max     12.000
set south_strip     54.000
set north_strip     40.000
set arbiter_lift    4.320
# The die outline frozen at RTL freeze, as {width height} in um
set frozen_outline  {425.088 216.810}
# The arbiter's west and east edges that the south pins were spread by in
# release 2.0, in um. Release 3.0's narrower arbiter leaves the top's pins
# where they were, so that the top's pin positions stay release 2.0's.
set frozen_south_pin_span {151.488 273.096}
set scan_exclude    {u_core_reset.* u_apb_reset.*}

# =============================================================================
# Outline
# =============================================================================

set banks [lmap name {u_bank0 u_bank1 u_bank2 u_bank3} {$block findInst $name}]
set arbiter [$block findInst u_arb]
if {"NULL" in $banks || $arbiter eq "NULL"} {
    error "the top needs u_bank0 to u_bank3 and u_arb"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width  [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set arb_width   [um [[$arbiter getMaster] getWidth]]
set arb_height  [um [[$arbiter getMaster] getHeight]]

set synth_cell_area [instance_area 0]
set macro_area      [instance_area 1]

# Partitions stand on a grid of 0.576 by 0.192 um, the common multiple of
# the vertical and the horizontal track pitches, so that their pins stay on
# the top's tracks. The channel is the largest that the grid allows.
set bank_pitch  [expr {floor(($bank_width + $channel_max) / 0.576) * 0.576}]
set bank_x      [expr {ceil($edge_margin / 0.576) * 0.576}]
set bank_y      [expr {ceil($south_strip / 0.192) * 0.192}]
set die_width   [snap [expr {2 * $bank_x + 3 * $bank_pitch + $bank_width}] 0.576]
set die_height  [snap [expr {$bank_y + $bank_height + $north_strip}] 0.270]
if {[llength $frozen_outline]} {
    lassign $frozen_outline die_width die_height
}
puts [format "top die %.3f x %.3f um, channels %.3f um" $die_width $die_height [expr {$bank_pitch - $bank_width}]]

make_outline $die_width $die_height $margin

# =============================================================================
# Partitions
# =============================================================================

# Banks west to east in the middle row, the arbiter at the centre of the
# south strip, lifted off the edge so that the pins below it can be reached
for {set k 0} {$k < 4} {incr k} {
    place_macro -macro_name u_bank$k -location [list [expr {$bank_x + $k * $bank_pitch}] $bank_y] -orientation R0
}
set arb_x [expr {round(($die_width - $arb_width) / 2 / 0.576) * 0.576}]
set arb_y [expr {ceil($arbiter_lift / 0.192) * 0.192}]
place_macro -macro_name u_arb -location [list $arb_x $arb_y] -orientation R0

# =============================================================================
# Pipe ports
# =============================================================================

# Each response bit stands at the height of the lane bit that carries it
# out of the end bank, so the edge station sits on a straight wire. Lane
# bits are {valid, tag, data} from the top down.
proc lane_pin {inst pin} {
    set master [$inst getMaster]
    set mterm  [$master findMTerm $pin]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lassign [$inst getLocation] x y
            return [list [um [expr {$y + ([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]]
        }
    }
    error "no shape on $pin"
}

foreach {side pipe lane bank} {west 0 w0_out u_bank0 west 1 w1_out u_bank0 east 2 e2_out u_bank3 east 3 e3_out u_bank3} {
    set inst [$block findInst $bank]
    for {set bit 0} {$bit < 269} {incr bit} {
        if {$bit < 256} {
            set pin pipe${pipe}_rsp_data\[$bit\]
        } elseif {$bit < 268} {
            set pin pipe${pipe}_rsp_tag\[[expr {$bit - 256}]\]
        } else {
            set pin pipe${pipe}_rsp_valid
        }
        place_edge_pins $side [list $pin] [list [lane_pin $inst lane_$lane\[$bit\]]]
    }
}

# Requests enter at the port stations in the south strip
set request_slots [concat \
    [pin_slots M4 y $margin [expr {$bank_y - 2}] {} $margin] \
    [pin_slots M6 y $margin [expr {$bank_y - 2}] {} $margin]]
foreach {side pipes} {west {0 1} east {2 3}} {
    set pins {}
    foreach pipe $pipes {
        lappend pins pipe${pipe}_req_valid pipe${pipe}_req_ready {*}[bus_bits pipe${pipe}_req_data*]
    }
    place_edge_pins $side $pins $request_slots
}

# =============================================================================
# North ports
# =============================================================================

# The AXI port at the centre over the AXI master, progress ports 0 and 1 to
# the west of it and 2 and 3 to the east
set north_slots [pin_slots M5 x $margin [expr {$die_width - $margin}] {} $margin]
set axi_pins [concat axi_arvalid axi_arready [bus_bits axi_araddr*] [bus_bits axi_arid*] \
    [bus_bits axi_arlen*] [bus_bits axi_arsize*] [bus_bits axi_arburst*] \
    axi_rvalid axi_rready [bus_bits axi_rid*] [bus_bits axi_rresp*] axi_rlast [bus_bits axi_rdata*]]
set progress_west [concat prog0_valid prog0_ready [bus_bits prog0_data*] prog1_valid prog1_ready [bus_bits prog1_data*]]
set progress_east [concat prog2_valid prog2_ready [bus_bits prog2_data*] prog3_valid prog3_ready [bus_bits prog3_data*]]
place_edge_pins north [concat $progress_west $axi_pins $progress_east] $north_slots

# =============================================================================
# South ports
# =============================================================================

# Clocks and resets at the centre, the clock under the arbiter's own clock
# pin, APB to the west of the arbiter and scan to the east
set centre      [expr {$die_width / 2}]
set south_slots [lsort -real -index 0 [pin_slots M5 x $margin [expr {$die_width - $margin}] {} $margin]]
set clock_slot  [lindex $south_slots [lsearch -real -sorted -bisect -index 0 $south_slots $centre]]
lassign [expr {[llength $frozen_south_pin_span] ? $frozen_south_pin_span : [list $arb_x [expr {$arb_x + $arb_width}]]}] \
    span_west span_east
set centre_slots {}
set apb_slots    {}
set scan_slots   {}
foreach slot $south_slots {
    set x [lindex $slot 0]
    if {abs($x - $centre) < 12 && abs($x - $centre) > 1} {
        lappend centre_slots $slot
    } elseif {$x < $span_west - 2} {
        lappend apb_slots $slot
    } elseif {$x > $span_east + 2} {
        lappend scan_slots $slot
    }
}
place_edge_pins south clk [list $clock_slot]
place_edge_pins south {rst_n pclk presetn} $centre_slots
place_edge_pins south [concat apb_psel apb_penable apb_pwrite [bus_bits apb_paddr*] [bus_bits apb_pwdata*] \
    [bus_bits apb_pstrb*] [bus_bits apb_pprot*] [bus_bits apb_prdata*] apb_pready apb_pslverr] \
    [lrange $apb_slots [expr {[llength $apb_slots] / 2}] end]
place_edge_pins south [concat scan_en scan_mode [bus_bits scan_in*] [bus_bits scan_out*]] \
    [lrange $scan_slots 0 [expr {[llength $scan_slots] / 2}]]
