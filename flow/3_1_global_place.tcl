# Global placement

source flow/common.tcl
open_stage 2_7_pdn
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
write_stage 3_1_global_place
report_stage 3_1_global_place 1
