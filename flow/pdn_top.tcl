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

# Rails for the top's own cells, M7 straps over the strips, the channels and
# the arbiter, and the mesh above them with its supply pins on M9. M8 and M9
# carry power only, so their straps are as dense as the 1 um spacing of
# straps wider than 1 um allows.
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 1.000 -pitch 5.400 -offset 2.000
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 1.000 -pitch 5.400 -offset 2.000

# pdngen's default arrays put V6 cuts 34 nm apart, where the deck asks for
# 45 nm, and its V8 arrays fail the GDS check, so every connect through V6
# and the M8 to M9 connect get their own cut pitch
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Partition grids
# =============================================================================

# Each bank gets M7 straps of its own, placed from its origin, so that they
# land on the same points of its M6 supply pins in every instance. The
# bank's sign-off feeds its grid at exactly those points.
define_pdn_grid -name banks -macro -cells mcc_bank -halo {1.08 1.08 1.08 1.08} -starts_with POWER
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.224 -pitch 5.400 -offset 1.400
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

# The arbiter stands once, under the top's own M7 straps
define_pdn_grid -name arbiter -macro -cells mcc_arb -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid arbiter -layers {M6 M7} -cut_pitch 0.078

pdngen

# =============================================================================
# Checks
# =============================================================================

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
