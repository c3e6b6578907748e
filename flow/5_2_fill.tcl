# Fill

source flow/common.tcl
open_stage 5_1_global_route

# Fill goes in ahead of detailed routing, so that the router sees the final rows
filler_placement $fill_cells
global_connect
check_placement -verbose

write_stage 5_2_fill
report_stage 5_2_fill
