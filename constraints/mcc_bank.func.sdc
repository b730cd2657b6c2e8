# =============================================================================
# mcc_bank.func.sdc    Bank partition constraints in functional mode
# =============================================================================

# =============================================================================
# Clock
# =============================================================================

create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# Functional mode holds the scan controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# =============================================================================
# Port budgets
# =============================================================================

source /opt/signoff/sdc.tcl
set launch [at_mean_arrival clk]

# Buses between registers on both sides of the boundary leave 428 ps inside
# each partition and 222 ps (20% of the period) for the top's channel:
#   1111 - 33 - 650 = 428,   650 - 428 = 222
set boundary 650

# The replay pulse and ready feed the arbiter's allocator in the same cycle,
# so they leave from registers beside the bank's edge with 178 ps:
#   1111 - 33 - 900 = 178
set early_output 900

# Grants and release state from the arbiter
set_input_delay  {*}$launch -max $boundary     [get_ports {gnt_* rel_active rel_slot}]
set_input_delay  {*}$launch -min 0             [get_ports {gnt_* rel_active rel_slot}]

# Replay pulses and status to the arbiter
set_output_delay {*}$launch -max $early_output [get_ports {rpl_* ready}]
set_output_delay {*}$launch -min 0             [get_ports {rpl_* ready}]
set_output_delay {*}$launch -max $boundary     [get_ports {init_done rel_busy}]
set_output_delay {*}$launch -min 0             [get_ports {init_done rel_busy}]

# Miss port and fill bus of the AXI master
set_input_delay  {*}$launch -max $boundary     [get_ports {miss_ready fill_*}]
set_input_delay  {*}$launch -min 0             [get_ports {miss_ready fill_*}]
set_output_delay {*}$launch -max $boundary     [get_ports {miss_valid miss_entry miss_line}]
set_output_delay {*}$launch -min 0             [get_ports {miss_valid miss_entry miss_line}]

# Reset from the top's partition reset register
set_input_delay  {*}$launch -max $boundary     [get_ports rst_n]
set_input_delay  {*}$launch -min 0             [get_ports rst_n]

# Scan chain ends
set_input_delay  {*}$launch -max $boundary     [get_ports scan_in]
set_input_delay  {*}$launch -min 0             [get_ports scan_in]
set_output_delay {*}$launch -max $boundary     [get_ports scan_out]
set_output_delay {*}$launch -min 0             [get_ports scan_out]

# Return lanes. A lane is one cycle from any line register to its edge
# station. The bank at the far end sees its own segment, three slots, three
# channels (30 ps each) and the last run to the edge register (90 ps), so
#   own + 3 * slot <= 1111 - 33 - 20 - 90 - 90 = 878 ps
# with 20 ps of setup at the edge register. The own segment gets 300 ps,
# because its select fans out to 269 bits, and each slot 150 ps, which
# leaves 128 ps of the cycle unallocated:
#   output delay 1111 - 33 - 300 = 778,   input delay 1111 - 33 - 778 - 150 = 150
set_input_delay  {*}$launch -max 150 [get_ports lane_*_in]
set_input_delay  {*}$launch -min 0   [get_ports lane_*_in]
set_output_delay {*}$launch -max 778 [get_ports lane_*_out]
set_output_delay {*}$launch -min 0   [get_ports lane_*_out]
