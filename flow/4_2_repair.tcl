# Timing repair behind the clock tree

source flow/common.tcl
open_stage_corners 4_1_cts
set_dont_use $dont_use_cells

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Setup first, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

join_regions
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage 4_2_repair
report_stage 4_2_repair 1
