# Repair on the routed database

source flow/common.tcl
open_stage_corners 5_3_route
set_dont_use $dont_use_cells

# Timing on the extracted wires, as sign-off reads them
extracted_parasitics 5_4_eco_routed {slow fast}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

# Cells as routed, so that only the nets of new, moved or resized cells lose their wires
set routed [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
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
puts "eco: wires removed from $rewired nets"
global_route -end_incremental -allow_congestion

set_routing_layers -signal [lindex $routing_layers 0]-[lindex $routing_layers end]
detailed_route -output_drc $build/5_4_eco_drc.rpt \
    -bottom_routing_layer [lindex $routing_layers 0] -top_routing_layer [lindex $routing_layers end] \
    -droute_end_iter 64 -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $build/5_4_eco_antenna.rpt]

write_stage 5_4_eco
extracted_parasitics 5_4_eco {slow fast}
report_stage 5_4_eco 1 [list drc_markers [marker_count $build/5_4_eco_drc.rpt] antenna_violations $antennas \
    rewired_nets $rewired]
