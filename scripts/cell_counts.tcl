# =============================================================================
# cell_counts.tcl    Cell counts of one database, by kind
# =============================================================================
#
# DATABASE: the .odb to count; LEVEL, STAGE: names for the output line;
# OUT: file the line is appended to. Prints one line of
#   level stage instances standard logic flops latches clock_gates
#   buffers_inverters ties taps fillers decaps macros spares spare_ties
#   slvt slvt_pct
# where 'standard' is every standard cell but taps, fillers, decaps and
# spare cells (what the requirements count as placed cells), 'logic' is
# standard minus flops, latches, clock gates, buffers, inverters and ties,
# 'spares' and 'spare_ties' are the spare cells and their tie cells
# (prefix spare_), and slvt_pct is the SLVT share of the standard cells.

set database $::env(DATABASE)
if {![file exists $database]} {
    error "no database $database"
}
read_db $database
set block [ord::get_db_block]

set counts [dict create instances 0 standard 0 logic 0 flops 0 latches 0 clock_gates 0 \
    buffers_inverters 0 ties 0 taps 0 fillers 0 decaps 0 macros 0 spares 0 spare_ties 0 slvt 0]
foreach inst [$block getInsts] {
    dict incr counts instances
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match spare_* [$inst getName]]} {
        if {[string match TIE* $name]} {
            dict incr counts spare_ties
        } else {
            dict incr counts spares
        }
        continue
    }
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    if {[string match {TAPCELL*} $name]} {
        dict incr counts taps
        continue
    }
    if {[string match {FILLER*} $name]} {
        dict incr counts fillers
        continue
    }
    if {[string match {DECAP*} $name]} {
        dict incr counts decaps
        continue
    }
    dict incr counts standard
    if {[string match {*_ASAP7_75t_SL} $name]} {
        dict incr counts slvt
    }
    if {[string match {DFF*} $name] || [string match {SDF*} $name] || [string match {ASYNC_DFF*} $name]} {
        dict incr counts flops
    } elseif {[string match {DLL*} $name] || [string match {DHL*} $name]} {
        dict incr counts latches
    } elseif {[string match {ICG*} $name]} {
        dict incr counts clock_gates
    } elseif {[string match {BUF*} $name] || [string match {INV*} $name] || [string match {HB*} $name]} {
        dict incr counts buffers_inverters
    } elseif {[string match {TIE*} $name]} {
        dict incr counts ties
    } else {
        dict incr counts logic
    }
}
if {[dict get $counts standard] == 0} {
    error "no standard cells in $database"
}
set line [list $::env(LEVEL) $::env(STAGE)]
foreach key {instances standard logic flops latches clock_gates buffers_inverters ties taps fillers decaps macros
             spares spare_ties slvt} {
    lappend line [dict get $counts $key]
}
lappend line [format %.2f [expr {100.0 * [dict get $counts slvt] / [dict get $counts standard]}]]
puts [join $line " "]
set out [open $::env(OUT) a]
puts $out [join $line " "]
close $out
