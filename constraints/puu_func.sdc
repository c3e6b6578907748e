# Functional mode

set core_period 6.666
set host_period 10.0
source [file join [file dirname [info script]] common.sdc]

# Test controls held off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers in use, not bypassed
set_case_analysis 0 [get_ports test_mode]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set host_outside [at_mean_arrival host_clk]

# Ingest stream
set ingest_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core_outside -max 2.7 $ingest_inputs
set_input_delay {*}$core_outside -min 0.0 $ingest_inputs
set_output_delay {*}$core_outside -max 2.7 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# Host stream
set_input_delay {*}$host_outside -max 4.5 [get_ports m_axis_tready]
set_input_delay {*}$host_outside -min 0.0 [get_ports m_axis_tready]
set host_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$host_outside -max 4.5 $host_outputs
set_output_delay {*}$host_outside -min 0.0 $host_outputs

# Resets, a quarter of the period of their own domain
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$host_outside -max [expr {0.25 * $host_period}] [get_ports host_rst_n]
set_input_delay {*}$host_outside -min 0.0 [get_ports host_rst_n]

# Resets are asynchronous inputs. Each asserts at once and is released through reset_sync in both domains,
# so the pin is bounded to one core period to the synchronizers that take it, its copy in the other domain
# included. Every other register gets its reset from a synchronizer.
set reset_synchronizers [get_cells {u_core_reset.* u_host_reset.* u_core_reset_in_host.* u_host_reset_in_core.*}]
set_max_delay $crossing_limit -ignore_clock_latency -from [get_ports {core_rst_n host_rst_n}] -to $reset_synchronizers
# Reset pins, asserted and released without relation to either clock
set_false_path -hold -from [get_ports {core_rst_n host_rst_n}]

# Registers of the core units, the release registers aside
set released_units {}
foreach register [all_registers -edge_triggered] {
    if {![string match {*_reset.released*} [get_full_name $register]]} {
        lappend released_units $register
    }
}
# Each core unit leaves reset through a release register, whose gate holds the unit's reset low at the edge
# where the synchronizer releases, so that edge reaches no register but the release registers themselves
# (proved on the release register by make proofs).
set_false_path -from [get_cells u_core_reset.reset_second*] -to $released_units

# Test ports, a quarter of the period
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs
set_input_delay {*}$host_outside -max [expr {0.25 * $host_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$host_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$host_outside -max [expr {0.25 * $host_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$host_outside -min 0.0 [get_ports {scan_out[7]}]
