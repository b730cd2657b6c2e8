# =============================================================================
# late_leaf.sdc    One clock leaf of u_bank2 held back
# =============================================================================

# Appended to the top's functional constraints. The buffer that drives the
# clock pin of the first flop of u_bank2 is annotated with 250 ps, about
# 220 ps more than a leaf buffer takes. The other bank copies keep their tree.
set late_sink   [lindex [get_pins u_bank2/*/CLK] 0]
set late_driver [get_pins -of_objects [get_nets -of_objects $late_sink] -filter "direction == output"]
set late_input  [get_pins -of_objects [get_cells -of_objects $late_driver] -filter "direction == input"]
set_assigned_delay -cell -from $late_input -to $late_driver 250
puts "late leaf [get_full_name $late_driver] drives [get_full_name $late_sink]"
