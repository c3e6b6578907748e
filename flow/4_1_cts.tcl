# Clock trees

source flow/common.tcl
open_stage 3_place
set_dont_use $dont_use_cells

estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew

# SRAM clock taps
# Each SRAM's clock pin moves a few levels up its branch of the tree, so that the macro is clocked ahead
# of the engine registers. That shortens the hold into its data and mask pins and widens the read path.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm A_CLK]
    set net [$clock_pin getNet]
    for {set level 0} {$level < $sram_clock_lift} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [$driver getInst] eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    $clock_pin disconnect
    $clock_pin connect $net
    puts "[$inst getName]: clock from [$net getName], $level levels up"
}

join_regions
detailed_placement
check_placement -verbose

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_latency -digits 3
report_clock_skew -digits 3

write_stage 4_1_cts
report_stage 4_1_cts 1
