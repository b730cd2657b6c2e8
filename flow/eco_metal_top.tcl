# =============================================================================
# eco_metal_top.tcl    Metal-only ECO of the top: spare cells reconnected
# =============================================================================
#
# Reads the final database of the release (ECO_START) and the spare patch
# that scripts/eco_spares.py mapped (ECO_SPARES), and:
#   1. connects the inputs and the output of each spare that the patch uses
#      to the nets of the change, taking the inputs off their tie nets, and
#      moves the changed register pins to the spares' outputs. No cell is
#      added, removed, moved or resized, and no filler changes;
#   2. lists the touched nets: the spares' new output nets, the nets that
#      gain a spare input, the tie nets that lose one, and the nets that
#      lose a register pin; each loses its wiring and its guides;
#   3. writes that database (5_2_eco_connect.odb), in which every other net
#      keeps the release's wiring, and the lists (eco_touched.json): the
#      touched nets, the freed tie inputs and the nets left without loads.
# flow/eco_metal_fix.py then holds the wiring around the touched nets,
# flow/eco_metal_route.tcl routes them in a session of their own, and
# flow/eco_metal_splice.tcl takes their wiring alone into the reconnected
# database. It stops with an error if a reference can't be found or a cell
# changed.

source [file dirname [info script]]/common.tcl
package require json

read_db $::env(ECO_START)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set start [clock seconds]

set handle [open $::env(ECO_SPARES)]
set patch [json::json2dict [read $handle]]
close $handle

# The layers of the change's wiring
set eco_bottom M2
set eco_top    M5

# =============================================================================
# Helpers
# =============================================================================

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "ECO: no instance $name in the start database"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc reference_net {reference} {
    if {[dict exists $reference net]} {
        set net [$::block findNet [dict get $reference net]]
    } elseif {[dict exists $reference port]} {
        set name [dict get $reference port]
        set bterm [$::block findBTerm $name]
        if {$bterm eq "NULL" && [dict exists $reference index]} {
            set bterm [$::block findBTerm "$name\[[dict get $reference index]\]"]
        }
        if {$bterm eq "NULL"} {
            error "ECO: no port $name"
        }
        set net [$bterm getNet]
    } else {
        set net [[find_iterm [find_inst [dict get $reference inst]] [dict get $reference pin]] getNet]
    }
    if {$net eq "NULL"} {
        error "ECO: reference $reference has no net"
    }
    return $net
}

proc is_signal {iterm} {
    set type [[$iterm getMTerm] getSigType]
    return [expr {$type ne "POWER" && $type ne "GROUND"}]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[is_signal $iterm] && [$iterm isInputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [$bterm getName]
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[is_signal $iterm] && [$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The tie nets of the spares are dont_touch; a net that the ECO connects
# is freed for the change and gets its flag back afterwards
set dont_touch_nets {}
proc free_net {net} {
    if {[$net isDoNotTouch]} {
        dict set ::dont_touch_nets [$net getName] 1
        $net setDoNotTouch 0
    }
}

# =============================================================================
# Start state
# =============================================================================

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}


# =============================================================================
# 1. Spares and register pins
# =============================================================================

set touched {}
set dont_touch_insts {}
set freed {}
set lines {}
foreach spare [dict get $patch spares] {
    dict for {pin net_name} [dict get $spare output] {
        if {[$block findNet $net_name] ne "NULL"} {
            error "ECO: net $net_name exists already"
        }
        odb::dbNet_create $block $net_name
    }
}
foreach spare [dict get $patch spares] {
    set inst [find_inst [dict get $spare inst]]
    if {[[$inst getMaster] getName] ne [dict get $spare master]} {
        error "ECO: [$inst getName] is [[$inst getMaster] getName], not [dict get $spare master]"
    }
    if {[$inst isDoNotTouch]} {
        lappend dont_touch_insts [$inst getName]
        $inst setDoNotTouch 0
    }
    dict for {pin reference} [dict get $spare inputs] {
        set iterm [find_iterm $inst $pin]
        set old [$iterm getNet]
        if {$old eq "NULL" || ![string match {spare_g*_lo*} [$old getName]]} {
            error "ECO: [$inst getName]/$pin is not on a tie net of the spares"
        }
        set net [reference_net $reference]
        free_net $old
        free_net $net
        $iterm disconnect
        $iterm connect $net
        dict set touched [$old getName] 1
        dict set touched [$net getName] 1
        lappend freed "[$inst getName]/$pin [$old getName]"
        lappend lines "connect [$inst getName]/$pin from [$old getName] to [$net getName]"
    }
    dict for {pin net_name} [dict get $spare output] {
        set iterm [find_iterm $inst $pin]
        if {[$iterm getNet] ne "NULL"} {
            error "ECO: output [$inst getName]/$pin is connected already"
        }
        $iterm connect [$block findNet $net_name]
        dict set touched $net_name 1
        lappend lines "connect [$inst getName]/$pin to $net_name"
    }
}
set left {}
foreach connection [dict get $patch connections] {
    set inst [find_inst [dict get $connection inst]]
    set iterm [find_iterm $inst [dict get $connection pin]]
    set old [$iterm getNet]
    set net [reference_net [dict get $connection to]]
    free_net $old
    free_net $net
    $iterm disconnect
    $iterm connect $net
    dict set touched [$old getName] 1
    dict set touched [$net getName] 1
    lappend lines "connect [$inst getName]/[dict get $connection pin] from [$old getName] to [$net getName]"
    if {[llength [net_loads $old]] == 0} {
        set driver [net_driver $old]
        set name [expr {$driver eq "NULL" ? "none" : "[$driver getName] ([[$driver getMaster] getName])"}]
        lappend left "[$old getName] driven by $name"
    }
}

# =============================================================================
# 2. Touched nets lose their wiring and guides
# =============================================================================

set rerouted [lsort [dict keys $touched]]
foreach name $rerouted {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} {
        error "ECO: touched net $name is a clock or special net"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
}

foreach name [dict keys $dont_touch_nets] {
    [$block findNet $name] setDoNotTouch 1
}
foreach name [lsort -unique $dont_touch_insts] {
    [$block findInst $name] setDoNotTouch 1
}

# Nothing else may change
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        error "ECO: cell $name was added"
    }
    lassign [dict get $start_cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        error "ECO: cell $name changed"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    error "ECO: cells were removed"
}
write_db $build_dir/5_2_eco_connect.odb

# =============================================================================
# 5. Lists
# =============================================================================

proc json_list {items} {
    return "\[[join [lmap item $items {format {"%s"} [string map {\\ \\\\ \" \\\"} $item]}] {, }]\]"
}
set out [open $build_dir/eco_touched.json w]
puts $out "\{"
puts $out "  \"rerouted\": [json_list $rerouted],"
puts $out "  \"freed_tie_inputs\": [json_list $freed],"
puts $out "  \"left_without_loads\": [json_list $left],"
puts $out "  \"connections\": [json_list $lines]"
puts $out "\}"
close $out
puts "ECO: [llength $rerouted] touched nets listed in [expr {[clock seconds] - $start}] s"
