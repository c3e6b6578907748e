# Yarmouth-PUU, final revision with ECO 1 (quality in the output pixel word)
include = "signoff/puu_final_eco1.limits.toml"
design = "designs/puu_final_eco1.json"

[files]
synth = "build/final_eco1/1_synth.v"
def = "build/final_eco1/6_final.def"
gds = "build/final_eco1/6_final.gds"

# The ECO is made on the released routed layout, which must stay as it was but for the ECO's own cells
[frozen]
start = "build/final/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The released logic that the ECO stage removes as dead once the changed registers take their new inputs,
# as its list build/final_eco1/eco/removed_cells.txt gives it
except = [
    "_119206_",
    "_119277_",
    "_119278_",
    "_119279_",
    "_119280_",
    "_119281_",
    "_119282_",
    "_119283_",
    "_134141_",
    "_134142_",
    "_134143_",
    "_134144_",
    "_134145_",
    "_134146_",
    "_134147_",
    "_134205_",
    "_134206_",
    "_134207_",
    "_134208_",
    "_134209_",
    "_134210_",
    "_134211_",
    "_134262_",
    "_134263_",
    "_134264_",
    "_134265_",
    "_134266_",
    "_134267_",
    "_134268_",
    "_142509_",
    "_142580_",
    "_142581_",
    "_142582_",
    "_142583_",
    "_142584_",
    "_142585_",
    "_142586_",
    "_142635_",
    "_142636_",
    "_142637_",
    "_142638_",
    "_142639_",
    "_142640_",
    "_142641_",
    "_142884_",
    "_142938_",
    "_142939_",
    "_142940_",
    "_142941_",
    "_142942_",
    "_142943_",
    "_142944_",
    "_142974_",
    "_142975_",
    "_142976_",
    "_142977_",
    "_142978_",
    "_142979_",
    "_142980_",
    "fanout136042",
    "fanout136757",
    "fanout173289",
    "fanout97347",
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
