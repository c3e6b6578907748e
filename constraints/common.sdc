# Clocks, margins and crossings shared by the functional and shift modes

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name host_clk -period $host_period [get_ports host_clk]

set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk host_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Electrical limits
set_max_fanout 8 [current_design]

# Board side
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Clock domain crossings
# The clocks are asynchronous, so no edge pairing between them is real. Each crossing below is bounded to one
# core period regardless of tree latency, which keeps the synchronizer's input settled well within the
# receiving period, and its hold check is dropped.
set crossing_limit 6.666

# Write pointer into the host domain, Gray coded through sync_bit
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {u_fifo.gen_write_gray_sync*.u_sync.sync_first*}]
# Write pointer into the host domain, no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_cells {u_fifo.gen_write_gray_sync*.u_sync.sync_first*}]

# Read pointer into the core domain, Gray coded through sync_bit
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks host_clk] -to [get_cells {u_fifo.gen_read_gray_sync*.u_sync.sync_first*}]
# Read pointer into the core domain, no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks host_clk] -to [get_cells {u_fifo.gen_read_gray_sync*.u_sync.sync_first*}]

# FIFO words are read only after the synchronized write pointer shows them, two host edges after they settle
set_max_delay $crossing_limit -ignore_clock_latency -from [get_cells {u_fifo.storage*}] -to [get_clocks host_clk]
# FIFO words, no hold relation between asynchronous clocks
set_false_path -hold -from [get_cells {u_fifo.storage*}] -to [get_clocks host_clk]
