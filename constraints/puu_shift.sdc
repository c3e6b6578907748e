# Scan shift mode, both clocks at 25 MHz

set core_period 40.0
set host_period 40.0
source [file join [file dirname [info script]] common.sdc]

# Scan flops shift and clock gates stay open
set_case_analysis 1 [get_ports scan_en]
# Reset synchronizers bypassed so that the reset pins control every register
set_case_analysis 1 [get_ports test_mode]

# Both resets stay released while the chains shift, since a reset would clear the data being shifted.
# The pins reach the registers only through the bypass, so shifting has no reset path to time.
set_case_analysis 1 [get_ports {core_rst_n host_rst_n}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set host_outside [at_mean_arrival host_clk]

# Core domain ports
set core_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser core_rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set core_outputs [get_ports {s_axis_tready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Host domain ports
set host_inputs [get_ports {m_axis_tready host_rst_n scan_in[7]}]
set_input_delay {*}$host_outside -max 10.0 $host_inputs
set_input_delay {*}$host_outside -min 0.0 $host_inputs
set host_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser scan_out[7]}]
set_output_delay {*}$host_outside -max 10.0 $host_outputs
set_output_delay {*}$host_outside -min 0.0 $host_outputs
