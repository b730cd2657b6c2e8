# =============================================================================
# mcc_arb.shift.sdc    Arbiter partition constraints in scan shift mode
# =============================================================================

# =============================================================================
# Clock
# =============================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Shift mode holds the scan controls high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# =============================================================================
# Port budgets
# =============================================================================

source /opt/signoff/sdc.tcl
set launch [at_mean_arrival clk]

# Every port gets 40% of the shift period outside the partition
set outside 4000

set_input_delay  {*}$launch -max $outside [get_ports {rst_n scan_in req_* prog_* cfg_* rel_start rel_start_slot rpl_* bank_*}]
set_input_delay  {*}$launch -min 0        [get_ports {rst_n scan_in req_* prog_* cfg_* rel_start rel_start_slot rpl_* bank_*}]
set_output_delay {*}$launch -max $outside [get_ports {scan_out credit init_done rel_done gnt_* rel_active rel_slot}]
set_output_delay {*}$launch -min 0        [get_ports {scan_out credit init_done rel_done gnt_* rel_active rel_slot}]
