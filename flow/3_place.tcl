# Detailed placement

source flow/common.tcl
open_stage 3_3_resize

join_regions
detailed_placement
optimize_mirroring
check_placement -verbose

# The regions have done their work once the units are placed. Left in, they keep every later buffer of the
# tree and the repairs inside one region's box, and a buffer that joined the wrong one was legalized up to
# 600 um from its net, with four such hops on one SRAM read path.
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

estimate_parasitics -placement
write_stage 3_place
report_stage 3_place 1
