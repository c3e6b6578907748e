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
    set target $net
    set target_level 0
    set inverted 0
    # The tree may be built of inverters, so the pin only moves to a net of the true clock's polarity,
    # one level further up where that is needed. An inverted clock cost 3.3 ns on the read paths.
    for {set level 1} {$level <= $sram_clock_lift + 1} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [$driver getInst] eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^sg13g2_inv_} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^sg13g2_buf_} $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        # A clock pin's own net stays between the pin and its fixed buffer
        if {[$net isDoNotTouch]} {
            break
        }
        if {!$inverted} {
            set target $net
            set target_level $level
            if {$level >= $sram_clock_lift} {
                break
            }
        }
    }
    $clock_pin disconnect
    $clock_pin connect $target
    puts "[$inst getName]: clock from [$target getName], $target_level levels up"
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
