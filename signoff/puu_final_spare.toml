# Yarmouth-PUU, final revision with ECO 1 and ECO 2, low-power implementation with spare cells
include = "signoff/puu_final_spare.limits.toml"
design = "designs/puu_final_spare.json"

[files]
synth = "build/final_spare/1_synth.v"
def = "build/final_spare/6_final.def"
gds = "build/final_spare/6_final.gds"

# One outline with identical pins for every level, held against the base revision's routed layout
[frozen]
start = "build/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the spare-cell level replaces the low-power level at the top level, so its ports, pin shapes, pin order, die and core must be the base revision's"

[[mode]]
name = "func"
sdc = ["constraints/puu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/puu_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched and scan_out is driven in the layout, after synthesis"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "host_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through reset_sync in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray*", "u_fifo.read_gray*"]
reason = "Gray-coded FIFO pointers, each bit through its own two-flop sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage*"]
reason = "FIFO words are read only below the synchronized write pointer, so they are stable when sampled"
