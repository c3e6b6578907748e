# Scan stitching

source flow/common.tcl
open_stage 3_1_global_place

# The chains are not stitched yet. Every scan flop still shifts in its own output, and scan_in and
# scan_out stay as the netlist has them, so this stage passes the placement through unchanged.

write_stage 3_2_scan_stitch
report_stage 3_2_scan_stitch
