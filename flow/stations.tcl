# =============================================================================
# stations.tcl    Station regions and fill-bus repeaters of the top
# =============================================================================

# The stations stand where the bus plan puts them (Tarnow-MCC bus plan,
# section 1), so that the port budgets hold at every rebuild and not only
# where timing-driven placement happens to leave them. Each region is found
# by query from the placed partitions and the die outline.
#
# The placer's own regions were tried and not used: it fences a region's
# whole area off from every other cell (its inclusive type included), which
# would have kept the AXI master out of the north strip and the ports'
# buffers out of the edge margins. Instead place_top.tcl places once,
# moves every station register that lies outside its region into it, holds
# the stations fixed while it places again, and then releases them to
# legalization. stations_check then fails the stage if any station stands
# outside its region, here and at every later stage that calls it.

set margin 1.080
set halo   1.080
set port_station_width 24.000

proc station_um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc station_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc inst_box {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "stations: no instance $name"
    }
    set box [$inst getBBox]
    return [list [station_um [$box xMin]] [station_um [$box yMin]] [station_um [$box xMax]] [station_um [$box yMax]]]
}

set die [[ord::get_db_block] getDieArea]
set die_w [station_um [$die xMax]]
set die_h [station_um [$die yMax]]
lassign [inst_box u_bank0] bank0_x0 bank_y0 bank0_x1 bank_y1
lassign [inst_box u_bank3] bank3_x0 - bank3_x1 -
lassign [inst_box u_bank1] - - bank1_x1 -
lassign [inst_box u_bank2] bank2_x0 - - -
lassign [inst_box u_arb]   arb_x0 arb_y0 arb_x1 arb_y1

# Region name, box, and the register name patterns of its stations
set station_plan [list \
    port_west [list $margin $margin [expr {$margin + $port_station_width}] [expr {$bank_y0 - $halo}]] \
        {{gen_port\[0\].*} {gen_port\[1\].*}} \
    port_east [list [expr {$die_w - $margin - $port_station_width}] $margin [expr {$die_w - $margin}] [expr {$bank_y0 - $halo}]] \
        {{gen_port\[2\].*} {gen_port\[3\].*}} \
    edge_west [list $margin $bank_y0 [expr {$bank0_x0 - $halo}] $bank_y1] \
        {{pipe0_rsp_*} {pipe1_rsp_*} {rsp_valid_q\[0\]*} {rsp_valid_q\[1\]*}} \
    edge_east [list [expr {$bank3_x1 + $halo}] $bank_y0 [expr {$die_w - $margin}] $bank_y1] \
        {{pipe2_rsp_*} {pipe3_rsp_*} {rsp_valid_q\[2\]*} {rsp_valid_q\[3\]*}} \
    north [list $margin [expr {$bank_y1 + $halo}] [expr {$die_w - $margin}] [expr {$die_h - $margin}]] \
        {{prog_station_*} {u_axi_master.station_*} {fill_data*} {fill_valid*} {fill_entry*} {fill_err*}} \
    centre_foot [list [expr {$bank1_x1 - 12.0}] [expr {$arb_y1 + $halo}] [expr {$bank2_x0 + 12.0}] [expr {$bank_y0 - $halo}]] \
        {{prog_transport_*}} \
]

# Two registers have no region, after trial placements of release 3.0 on
# placed partition views (run record R24). The AXI master's address lookup
# stage, held in the north strip where the plan puts it, drew the
# configuration registers north with it: its paths kept more than 225 ps
# of setup slack with and without the region, and global routing needed
# 4.2% more wire (414,195 against 397,343 um). The partition reset register
# is merged by synthesis with the AXI master's rready register, so it
# drives axi_rready on the north edge as well as every partition's reset;
# held beside the arbiter it left that output 21.1 ps, where it has
# 114.7 ps or more without a region.

# Register instances whose name, with the escapes and the bit index of the
# flop taken off, matches a pattern
proc station_registers {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp {DFF|SDF} [$master getName]]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}


set station_inset 1.000

# Station registers with their region, as a list of {inst region}
proc station_members {} {
    set members {}
    foreach {name box patterns} $::station_plan {
        set insts [station_registers $patterns]
        if {[llength $insts] == 0} {
            error "stations: no register matches $patterns"
        }
        foreach inst $insts {
            lappend members [list $inst $name]
        }
    }
    return $members
}

proc station_box {name} {
    foreach {region box patterns} $::station_plan {
        if {$region eq $name} {
            return $box
        }
    }
    error "stations: no region $name"
}

# Move every station register outside its region to the nearest place
# inside, keeping the coordinate that was already inside and spreading the
# clamped one over the region, and hold all station registers FIRM.
proc stations_confine {} {
    set inset $::station_inset
    set moved {}
    foreach member [station_members] {
        lassign $member inst name
        lassign [station_box $name] x0 y0 x1 y1
        set box [$inst getBBox]
        set w [station_um [expr {[$box xMax] - [$box xMin]}]]
        set h [station_um [expr {[$box yMax] - [$box yMin]}]]
        set x [station_um [$box xMin]]
        set y [station_um [$box yMin]]
        set lx [expr {$x0 + $inset}]
        set hx [expr {$x1 - $inset - $w}]
        set ly [expr {$y0 + $inset}]
        set hy [expr {$y1 - $inset - $h}]
        set out_x [expr {$x < $lx || $x > $hx}]
        set out_y [expr {$y < $ly || $y > $hy}]
        if {$out_x || $out_y} {
            dict lappend moved "$name [expr {$out_x ? "x" : "y"}]" [list $inst $x $y]
        }
    }
    set count 0
    dict for {key entries} $moved {
        lassign $key name axis
        lassign [station_box $name] x0 y0 x1 y1
        set lx [expr {$x0 + $inset}]
        set hx [expr {$x1 - $inset - 1.5}]
        set ly [expr {$y0 + $inset}]
        set hy [expr {$y1 - $inset - 0.27}]
        # Spread along the clamped axis, in the order of the other one
        set order [lsort -real -index [expr {$axis eq "x" ? 2 : 1}] $entries]
        set n [llength $order]
        set i 0
        foreach entry $order {
            lassign $entry inst x y
            set fraction [expr {$n > 1 ? double($i % 16) / 15.0 : 0.5}]
            if {$axis eq "x"} {
                set nx [expr {$lx + $fraction * ($hx - $lx)}]
                set ny [expr {min(max($y, $ly), $hy)}]
            } else {
                set nx [expr {min(max($x, $lx), $hx)}]
                set ny [expr {$ly + $fraction * ($hy - $ly)}]
            }
            $inst setLocation [station_dbu $nx] [station_dbu $ny]
            incr i
        }
        incr count $n
        puts [format "stations: %4d registers of %-12s moved into the region (%s)" $n $name $axis]
    }
    foreach member [station_members] {
        [lindex $member 0] setPlacementStatus FIRM
    }
    return $count
}

proc stations_release {} {
    foreach member [station_members] {
        [lindex $member 0] setPlacementStatus PLACED
    }
}

# Every station register inside its region: a report of each region, and
# an error if any register stands outside
proc stations_check {file} {
    set counts {}
    set outside {}
    foreach member [station_members] {
        lassign $member inst name
        lassign [station_box $name] x0 y0 x1 y1
        set box [$inst getBBox]
        dict incr counts $name
        if {[station_um [$box xMin]] < $x0 - 1e-6 || [station_um [$box xMax]] > $x1 + 1e-6 ||
            [station_um [$box yMin]] < $y0 - 1e-6 || [station_um [$box yMax]] > $y1 + 1e-6} {
            lappend outside "[$inst getName] $name"
        }
    }
    set report [open $file w]
    puts $report "# station regions (um) and their registers, from stations_check"
    puts $report [format "%-12s %9s %9s %9s %9s %9s" region x0 y0 x1 y1 registers]
    foreach {name box patterns} $::station_plan {
        puts $report [format "%-12s %9.3f %9.3f %9.3f %9.3f %9d" $name {*}$box [dict get $counts $name]]
    }
    puts $report "outside [llength $outside]"
    foreach line $outside {
        puts $report "outside $line"
    }
    close $report
    if {[llength $outside]} {
        error "stations: [llength $outside] station registers outside their regions, first [lindex $outside 0]"
    }
    puts "stations: every station register inside its region"
}

# =============================================================================
# Fill-bus repeaters
# =============================================================================

# Each fill bit leaves the read data register of the AXI master in the
# north strip for four banks, 306 um from the first drop to the last. One
# repeater per bank drop stands in the north strip straight above the
# bank's pin, so that the partition pin sees the edge of a short stub and
# the register's net carries only repeater inputs. Applies to every bank
# input named fill_* (Tarnow-MCC bus plan, section 6).
set fill_repeater_cell BUFx4_ASAP7_75t_L

proc fill_repeaters {} {
    set block [ord::get_db_block]
    set count 0
    for {set k 0} {$k < 4} {incr k} {
        set bank [$block findInst u_bank$k]
        lassign [$bank getLocation] bx by
        foreach iterm [$bank getITerms] {
            set mterm [$iterm getMTerm]
            set pin [$mterm getName]
            if {![string match fill_* $pin] || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            if {[$net getSigType] ne "SIGNAL"} {
                continue
            }
            set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            set x [station_um [expr {$bx + ([$box xMin] + [$box xMax]) / 2}]]
            set y [expr {[station_um [[$bank getBBox] yMax]] + 1.5}]
            set name [string map {[ _ ] {} \\ {}} "fill_rep_b${k}_$pin"]
            insert_buffer -buffer_cell $::fill_repeater_cell \
                -load_pins [get_pins "u_bank$k/$pin"] -location [list $x $y] \
                -buffer_name $name -net_name ${name}_n

            # insert_buffer appends a number to the name, so the repeater
            # is found as the new driver of the pin
            set repeater ""
            foreach candidate [[$iterm getNet] getITerms] {
                if {[$candidate isOutputSignal]} {
                    set repeater [$candidate getInst]
                }
            }
            if {$repeater eq "" || [[$repeater getMaster] getName] ne $::fill_repeater_cell} {
                error "fill repeaters: no repeater drives u_bank$k/$pin"
            }
            set_dont_touch [get_cells [$repeater getName]]
            incr count
        }
    }
    if {$count == 0} {
        error "fill repeaters: no fill pin found on the banks"
    }
    puts "fill repeaters: $count inserted, one per bank drop"
    return $count
}
