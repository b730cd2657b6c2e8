# =============================================================================
# pdn_top.tcl    Top rails, M7 straps and the M8 and M9 mesh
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
# Top grid
# =============================================================================

# Rails for the top's own cells, M7 straps over the whole die, and the mesh
# above them with its supply pins on M9. The M6 to M7 and M8 to M9 vias are
# given a cut pitch, because pdngen's default arrays break the via spacing.
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 0.800 -pitch 21.600 -offset 4.000
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 0.800 -pitch 21.600 -offset 4.000

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Partition grid
# =============================================================================

# Every partition brings its supply as M6 straps, joined by the M7 straps
# that cross it
define_pdn_grid -name partitions -macro -cells {mcc_bank mcc_arb} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# =============================================================================
# Checks
# =============================================================================

# M8 and M9 carry no resistance in the platform, which the grid analysis
# needs; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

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
