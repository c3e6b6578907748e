# Yarmouth-PUU, final revision
include = "signoff/puu_final.limits.toml"
design = "designs/puu_final.json"

[files]
synth = "build/final/1_synth.v"
def = "build/final/6_final.def"
gds = "build/final/6_final.gds"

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
