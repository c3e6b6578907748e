# Repair on the routed database

source flow/common.tcl
open_stage_corners 5_3_route
set_dont_use $dont_use_cells
set_routing_layers -signal [lindex $routing_layers 0]-[lindex $routing_layers end]

# The router's markers as routed, replaced by those of the last round that routes again
file copy -force $build/5_3_route_drc.rpt $build/5_4_eco_drc.rpt

# Useful skew on the routed layout, where a level names registers for it (eco_skew_registers). A named
# register that still misses setup takes its clock one buffer later, at most eco_skew_stages times, while
# every path from it keeps eco_skew_room to spare after the step. Repair cannot shorten these paths.
proc eco_skew {} {
    if {![info exists ::eco_skew_registers] || [llength $::eco_skew_registers] == 0} {
        return
    }
    foreach pattern $::eco_skew_registers {
        foreach cell [get_cells -quiet $pattern] {
            set name [get_full_name $cell]
            set stages [expr {[dict exists $::eco_skewed $name] ? [dict get $::eco_skewed $name] : 0}]
            if {$stages >= $::eco_skew_stages} {
                continue
            }
            set into [lindex [find_timing_paths -to [get_pins $name/D] -path_delay max -group_path_count 1] 0]
            set from [lindex [find_timing_paths -from $cell -path_delay max -group_path_count 1] 0]
            if {$into eq "" || $from eq ""} {
                continue
            }
            set into_slack [get_property $into slack]
            set from_slack [get_property $from slack]
            if {$into_slack >= 0.0 || $from_slack < $::eco_skew_step + $::eco_skew_room} {
                continue
            }
            insert_buffer -buffer_cell $::skew_buffer -load_pins [get_pins $name/CLK] -buffer_name eco_skew
            dict set ::eco_skewed $name [expr {$stages + 1}]
            puts [format "eco skew: %s one buffer later (setup %.3f ns, paths from it %.3f ns)" \
                $name $into_slack $from_slack]
        }
    }
}
set eco_skewed [dict create]

# One round: repair on the extracted wires, then route again only the nets of new, moved or resized cells.
# Repair sees estimates on the nets it changes, which came out up to 0.25 ns kind once routed, so rounds
# repeat until the extracted design meets setup and hold.
proc eco_round {round} {
    extracted_parasitics 5_4_eco_round$round {slow fast}
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "eco round %d: extracted setup %.3f ns, hold %.3f ns" $round $setup $hold]
    if {$setup >= 0.0 && $hold >= 0.0} {
        return 0
    }
    report_check_types -max_slew -max_capacitance -max_fanout

    set routed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental
    eco_skew
    repair_design
    repair_timing -setup -setup_margin $::eco_setup_margin
    repair_timing -hold -hold_margin $::hold_margin
    join_regions
    detailed_placement
    check_placement -verbose

    set rewired 0
    foreach inst [[ord::get_db_block] getInsts] {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $routed [$inst getName]] && [dict get $routed [$inst getName]] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr rewired
            }
        }
    }
    puts "eco round $round: wires removed from $rewired nets"
    global_route -end_incremental -allow_congestion

    detailed_route -output_drc $::build/5_4_eco_drc.rpt \
        -bottom_routing_layer [lindex $::routing_layers 0] -top_routing_layer [lindex $::routing_layers end] \
        -droute_end_iter 64 -verbose 1
    filler_placement $::fill_cells
    global_connect
    return $rewired
}

set rewired 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set changed [eco_round $round]
    if {$changed == 0} {
        break
    }
    incr rewired $changed
}

check_placement -verbose
set antennas [check_antennas -report_file $build/5_4_eco_antenna.rpt]
write_stage 5_4_eco
extracted_parasitics 5_4_eco {slow fast}
report_stage 5_4_eco 1 [list drc_markers [marker_count $build/5_4_eco_drc.rpt] antenna_violations $antennas \
    rewired_nets $rewired eco_rounds [expr {min($round, $eco_rounds)}]]
