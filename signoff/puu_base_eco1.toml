# Yarmouth-PUU, base revision with ECO 1 (quality in the output pixel word)
include = "signoff/puu_base_eco1.limits.toml"
design = "designs/puu_base_eco1.json"

[files]
synth = "build/base_eco1/1_synth.v"
def = "build/base_eco1/6_final.def"
gds = "build/base_eco1/6_final.gds"

# The ECO is made on the released routed layout, which must stay as it was but for the ECO's own cells
[frozen]
start = "build/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The released logic that the ECO stage removes as dead once the changed registers take their new inputs,
# as its list build/base_eco1/eco/removed_cells.txt gives it
except = [
    "_130115_",
    "_130549_",
    "_130625_",
    "_130626_",
    "_130627_",
    "_130628_",
    "_130629_",
    "_130630_",
    "_130631_",
    "_130678_",
    "_130679_",
    "_130680_",
    "_130681_",
    "_130682_",
    "_130683_",
    "_130684_",
    "_130743_",
    "_130744_",
    "_130745_",
    "_130746_",
    "_130747_",
    "_130748_",
    "_130749_",
    "_130799_",
    "_130800_",
    "_130801_",
    "_130802_",
    "_130803_",
    "_130804_",
    "_130805_",
    "_130818_",
    "_130888_",
    "_130889_",
    "_130890_",
    "_130891_",
    "_130892_",
    "_130893_",
    "_130894_",
    "_130939_",
    "_130940_",
    "_130941_",
    "_130942_",
    "_130943_",
    "_130944_",
    "_130945_",
    "_130994_",
    "_130995_",
    "_130996_",
    "_130997_",
    "_130998_",
    "_130999_",
    "_131000_",
    "_131042_",
    "_131043_",
    "_131044_",
    "_131045_",
    "_131046_",
    "_131047_",
    "_131048_",
    "fanout137633",
    "fanout137792",
    "rebuffer118982",
]
reason = "ECO 1 is a change on the released layout of release 1.0: its ports, pins, outline and the place of every released cell stay as released"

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
