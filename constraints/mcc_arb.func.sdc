# =============================================================================
# mcc_arb.func.sdc    Arbiter partition constraints in functional mode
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

# Inputs that feed the allocator, the gate or the reset tree in the same
# cycle come from registers placed beside the arbiter's edge. The sender
# keeps 178 ps and the channel 222 ps, which leaves the arbiter 678 ps:
#   1111 - 33 - 900 = 178,   178 + 222 = 400
set early_input 400

# Requests and credits of the port stations
set_input_delay  {*}$launch -max $boundary    [get_ports {req_valid req_data}]
set_input_delay  {*}$launch -min 0            [get_ports {req_valid req_data}]
set_output_delay {*}$launch -max $boundary    [get_ports credit]
set_output_delay {*}$launch -min 0            [get_ports credit]

# Progress stations
set_input_delay  {*}$launch -max $early_input [get_ports {prog_valid prog_data}]
set_input_delay  {*}$launch -min 0            [get_ports {prog_valid prog_data}]

# Configuration and release handshake of the core registers
set_input_delay  {*}$launch -max $early_input [get_ports {cfg_* rel_start rel_start_slot}]
set_input_delay  {*}$launch -min 0            [get_ports {cfg_* rel_start rel_start_slot}]
set_output_delay {*}$launch -max $boundary    [get_ports {init_done rel_done}]
set_output_delay {*}$launch -min 0            [get_ports {init_done rel_done}]

# Grants and release state to the banks
set_output_delay {*}$launch -max $boundary    [get_ports {gnt_* rel_active rel_slot}]
set_output_delay {*}$launch -min 0            [get_ports {gnt_* rel_active rel_slot}]

# Replay pulses and status from the banks
set_input_delay  {*}$launch -max $early_input [get_ports {rpl_* bank_ready}]
set_input_delay  {*}$launch -min 0            [get_ports {rpl_* bank_ready}]
set_input_delay  {*}$launch -max $boundary    [get_ports {bank_init_done bank_rel_busy}]
set_input_delay  {*}$launch -min 0            [get_ports {bank_init_done bank_rel_busy}]

# Reset from the top's partition reset register
set_input_delay  {*}$launch -max $early_input [get_ports rst_n]
set_input_delay  {*}$launch -min 0            [get_ports rst_n]

# Scan chain ends
set_input_delay  {*}$launch -max $boundary    [get_ports scan_in]
set_input_delay  {*}$launch -min 0            [get_ports scan_in]
set_output_delay {*}$launch -max $boundary    [get_ports scan_out]
set_output_delay {*}$launch -min 0            [get_ports scan_out]
