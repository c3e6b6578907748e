# Buffering and sizing

source flow/common.tcl
open_stage 3_2_scan_stitch
set_dont_use $dont_use_cells

estimate_parasitics -placement
buffer_ports
repair_design -max_wire_length $max_wire_length
repair_timing -setup

estimate_parasitics -placement
write_stage 3_3_resize
report_stage 3_3_resize 1
