# Detailed placement

source flow/common.tcl
open_stage 3_3_resize

join_regions
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_stage 3_place
report_stage 3_place 1
