# Yarmouth-PUU, base revision
include = "signoff/puu_base.limits.toml"
design = "designs/puu_base.json"

[files]
synth = "build/base/1_synth.v"
def = "build/base/6_final.def"
gds = "build/base/6_final.gds"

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
