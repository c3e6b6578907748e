# Global routing

source flow/common.tcl
open_stage_corners 4_2_repair
set_dont_use $dont_use_cells

set_routing_layers -signal [lindex $routing_layers 0]-[lindex $routing_layers end]
dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow is judged from the report, so the route is kept even where it fails
set congestion_report $build/5_1_congestion.rpt
file delete -force $congestion_report
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $congestion_report -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair on the routed wires
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_regions
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report

# Antennas
repair_antennas $diode_cell -ratio_margin 10
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
write_stage 5_1_global_route
report_stage 5_1_global_route 1 [list overflow_edges [marker_count $congestion_report]]
