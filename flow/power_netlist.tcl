# Netlist of a stage for the power estimate's simulation

set_thread_count 4
source tests/scan/write_netlist.tcl
