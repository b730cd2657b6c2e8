# =============================================================================
# eco_metal_splice.tcl    The touched nets' wiring spliced into the ECO
# =============================================================================
#
# Reads the connected database of the metal-only ECO (5_2_eco_connect.odb,
# every untouched net with the release's wiring) and the database that
# flow/eco_metal_top.tcl routed (5_2_eco_routed.odb), and copies the wiring
# of the touched nets alone from the routed database into the connected
# one. Vias that the router made in the routed database are copied first, so
# that the wires refer to the same vias. Every other net keeps the release's
# wiring, whatever the detailed router did to it in its own session; the
# nets whose wiring the router moved there are listed
# (eco_router_moves.txt), and the spliced nets must not touch their
# release wiring (scripts/eco_wires.py compares the shapes).
# Writes 5_2_eco.odb, the database that the final stage reads, and its DEF.

source [file dirname [info script]]/common.tcl
package require json

read_db $build_dir/5_2_eco_connect.odb
set block [ord::get_db_block]
set start [clock seconds]

set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $build_dir/5_2_eco_routed.odb
set routed [[$routed_db getChip] getBlock]

set handle [open $build_dir/eco_touched.json]
set touched [json::json2dict [read $handle]]
close $handle

# Vias of the block: the routed session's must begin with the connected
# database's, in the same order
set vias_start [$block getVias]
set vias_routed [$routed getVias]
set index 0
foreach via $vias_start {
    set other [lindex $vias_routed $index]
    if {$other eq "" || [$other getName] ne [$via getName]} {
        error "ECO splice: block via [$via getName] is not at the same place in the routed database"
    }
    incr index
}
set copied_vias 0
foreach via [lrange $vias_routed $index end] {
    odb::dbVia_copy $block $via
    incr copied_vias
}

set spliced 0
foreach name [dict get $touched rerouted] {
    set net [$block findNet $name]
    set source [$routed findNet $name]
    if {$net eq "NULL" || $source eq "NULL"} {
        error "ECO splice: net $name is missing in a database"
    }
    if {[$net getWire] ne "NULL"} {
        error "ECO splice: touched net $name has wiring in the connected database"
    }
    set wire [$source getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set copy [odb::dbWire_create $net]
    $copy append $wire
    incr spliced
}
puts "ECO splice: wiring of $spliced touched nets copied, $copied_vias vias copied"

write_db $build_dir/5_2_eco.odb
write_def $build_dir/5_2_eco.def

puts "ECO splice: done in [expr {[clock seconds] - $start}] s"
