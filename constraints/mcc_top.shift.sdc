# =============================================================================
# mcc_top.shift.sdc    Top-level constraints in scan shift mode
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Shift mode holds the scan controls high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# =============================================================================
# Port drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# =============================================================================
# Port budgets
# =============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# Every port gets 40% of the shift period outside the block. The APB port and
# chain 11 belong to pclk.
set outside 4000

set core_inputs  {pipe*_req_valid pipe*_req_data prog*_valid prog*_data
                  axi_arready axi_rvalid axi_rdata axi_rid axi_rresp axi_rlast
                  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}
set core_outputs {pipe*_req_ready pipe*_rsp_* prog*_ready
                  axi_arvalid axi_araddr axi_arid axi_arlen axi_arsize axi_arburst axi_rready
                  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}
set apb_inputs   {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb apb_pprot scan_in[11]}
set apb_outputs  {apb_prdata apb_pready apb_pslverr scan_out[11]}

set_input_delay  {*}$core -max $outside [get_ports $core_inputs]
set_input_delay  {*}$core -min 0        [get_ports $core_inputs]
set_output_delay {*}$core -max $outside [get_ports $core_outputs]
set_output_delay {*}$core -min 0        [get_ports $core_outputs]
set_input_delay  {*}$apb  -max $outside [get_ports $apb_inputs]
set_input_delay  {*}$apb  -min 0        [get_ports $apb_inputs]
set_output_delay {*}$apb  -max $outside [get_ports $apb_outputs]
set_output_delay {*}$apb  -min 0        [get_ports $apb_outputs]

# =============================================================================
# Asynchronous inputs and crossings
# =============================================================================

# With scan_mode high the reset pins bypass their synchronizers and reach
# every register of their domain. They stay asynchronous to the shift clocks
# and are bounded to one shift period, with no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# The APB bridge's crossings keep their functional bound of one core period
# and have no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
