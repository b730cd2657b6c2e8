# =============================================================================
# scan_stitch.tcl    Chains of scan flops ordered by placement
# =============================================================================

# Chains per clock domain, by the index of their scan_in and scan_out bits
set chain_plan [dict get {
    mcc_bank {clk {0 1}}
    mcc_arb  {clk {0 1}}
    mcc_top  {clk {10} pclk {11}}
} $level]

# A chain must not end on the first stage of a synchronizer, whose output
# may be metastable
set first_stage_pattern {*stage1_reg*}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock port behind a clock pin, traced back through buffers and gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutput]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set next "NULL"
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} {
                set name [[$candidate getMTerm] getName]
                if {$next eq "NULL" || $name eq "CLK"} {
                    set next $candidate
                }
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net [$next getNet]
    }
    return ""
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

# =============================================================================
# Flops by clock
# =============================================================================

set domain_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $chain_plan $clock]} {
        error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend domain_flops $clock [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# =============================================================================
# Order and connect
# =============================================================================

# Each domain is cut into as many chains as it has, by x, so the lengths
# differ by one at most. A chain runs up and down columns about 8 um wide,
# west to east, and starts and ends at the south edge where its pins are.
set report [open $build_dir/scan_chains.txt w]
dict for {clock indices} $chain_plan {
    if {![dict exists $domain_flops $clock]} {
        error "no scan flops clocked from $clock"
    }
    set flops [lsort -real -index 1 [dict get $domain_flops $clock]]
    set count [llength $flops]
    set chains [llength $indices]
    for {set c 0} {$c < $chains} {incr c} {
        set part [lrange $flops [expr {$c * $count / $chains}] [expr {($c + 1) * $count / $chains - 1}]]
        set west [lindex $part 0 1]
        set east [lindex $part end 1]
        set columns [expr {max(2, 2 * int(round(($east - $west) / 16.0)))}]
        set column_width [expr {max(1e-3, ($east - $west) / $columns)}]
        set keyed {}
        foreach flop $part {
            lassign $flop inst x y
            set column [expr {min($columns - 1, int(($x - $west) / $column_width))}]
            set height [expr {$column % 2 ? -$y : $y}]
            lappend keyed [list $column $height $inst]
        }
        set ordered [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]

        # Move a synchronizer first stage away from the chain's end
        if {[string match $first_stage_pattern [[lindex $ordered end] getName]]} {
            set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
        }

        set index  [lindex $indices $c]
        set source [port_net scan_in\[$index\]]
        foreach inst $ordered {
            [$inst findITerm SI] connect $source
            set output [$inst findITerm QN]
            set source [$output getNet]
            if {$source eq "NULL"} {
                set source [odb::dbNet_create $block [$inst getName]_scan]
                $output connect $source
            }
        }

        # The scan output port leaves its tie cell for the last flop
        set out_port [$block findBTerm scan_out\[$index\]]
        set old_net  [$out_port getNet]
        $out_port disconnect
        $out_port connect $source
        if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
            set loads [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] == 0} {
                foreach iterm [$old_net getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $old_net
            }
        }

        puts $report "chain $index clock $clock flops [llength $ordered] inverting [llength $ordered]"
        foreach inst $ordered {
            puts $report "  [$inst getName]"
        }
        puts "scan chain $index: [llength $ordered] flops on $clock"
    }
}
close $report
