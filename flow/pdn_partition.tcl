# =============================================================================
# pdn_partition.tcl    Rails, straps and supply pins of a partition
# =============================================================================

source [file dirname [info script]]/common.tcl

read_db $build_dir/1_floorplan.odb

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# =============================================================================
# Standard cell grid
# =============================================================================

# M1 and M2 rails, M5 and M6 straps, and the M6 straps as the supply pins
# that the top joins from M7
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

lassign $partition_m5 width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset

lassign $partition_m6 width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# =============================================================================
# SRAM grid
# =============================================================================

# The SRAM supply pins are M4 bars, reached by the M5 straps that cross
# every SRAM
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend sram_masters [$master getName]
    }
}
set tag_masters [lsearch -all -inline [lsort -unique $sram_masters] fakeram7_64x28]
set data_masters [lsearch -all -inline -not [lsort -unique $sram_masters] fakeram7_64x28]
if {[llength $data_masters]} {
    define_pdn_grid -name sram -macro -cells $data_masters -halo {1.08 1.08 1.08 1.08}
    add_pdn_connect -grid sram -layers {M4 M5}
}

# The tag SRAMs' whole current came up two narrow M5 straps each and missed
# the drop limit (1.33% in run R09). Each gets wide M5 straps of its own at
# half the core pitch, up to the core's M6 straps. No halo at the bottom, to
# keep them clear of the south edge pins.
if {[llength $tag_masters]} {
    define_pdn_grid -name tag -macro -cells $tag_masters -halo {1.08 0 1.08 1.08}
    add_pdn_stripe -grid tag -layer M5 -width 0.312 -spacing 0.096 -pitch 2.700 -offset 0.600
    add_pdn_connect -grid tag -layers {M4 M5}
    add_pdn_connect -grid tag -layers {M5 M6}
}

pdngen

# =============================================================================
# Checks
# =============================================================================

# An instance left off the supply, or a grid that does not reach every
# supply pin, fails the stage
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_pins
        }
    }
}
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -error_file $build_dir/2_pdn_$net.rpt]} {
        incr open_pins
    }
}
if {$open_pins} {
    error "$open_pins supply faults"
}

write_db $build_dir/2_pdn.odb
